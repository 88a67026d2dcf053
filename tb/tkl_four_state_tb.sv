// Four-state testbench of the control outputs
`timescale 1ns/1ps

module tkl_four_state_tb;

  localparam int PADS = 48;
  localparam real CLK_PERIOD_NS = 7.5;
  localparam real PCLK_PERIOD_NS = 40.0;
  localparam real PCLK_PHASE_NS = 0.625;
  localparam real RESET_NS = 300.0;
  localparam int CHECK_AFTER_CYCLES = 5;
  localparam int SAMPLE_INTERVAL = 13;
  localparam int BINS = 30;
  localparam int TAIL_CYCLES = 250;
  localparam int APB_TIMEOUT_PCLK = 200;
  localparam int REPORT_LIMIT = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [10*PADS-1:0] adc_data = '0;
  logic adc_strobe = 1'b0;
  logic adc_start = 1'b0;
  logic [31:0] trk_data;
  logic trk_valid;
  logic trk_ready = 1'b1;
  logic [63:0] raw_data;
  logic raw_valid;
  logic raw_ready = 1'b1;
  logic l1a = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  tkl_top dut (
    .adc_data    (adc_data),
    .adc_strobe  (adc_strobe),
    .adc_start   (adc_start),
    .clk         (clk),
    .rst_n       (rst_n),
    .trk_data    (trk_data),
    .trk_valid   (trk_valid),
    .trk_ready   (trk_ready),
    .raw_data    (raw_data),
    .raw_valid   (raw_valid),
    .raw_ready   (raw_ready),
    .l1a         (l1a),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Control outputs of the top and of each tile
  localparam int SIGNALS = 16;

  function automatic string name_of(int index);
    if (index == 0) return "trk_valid";
    if (index == 1) return "raw_valid";
    if (index == 2) return "apb_pready";
    if (index == 3) return "apb_pslverr";
    if ((index - 4) % 3 == 0) return $sformatf("u_tile%0d.tile_done", (index - 4) / 3);
    return $sformatf("u_tile%0d.tile_trk_valid[%0d]", (index - 4) / 3, (index - 4) % 3 - 1);
  endfunction

  logic [SIGNALS-1:0] watched;

  assign watched = {
    dut.u_tile3.tile_trk_valid[1], dut.u_tile3.tile_trk_valid[0], dut.u_tile3.tile_done,
    dut.u_tile2.tile_trk_valid[1], dut.u_tile2.tile_trk_valid[0], dut.u_tile2.tile_done,
    dut.u_tile1.tile_trk_valid[1], dut.u_tile1.tile_trk_valid[0], dut.u_tile1.tile_done,
    dut.u_tile0.tile_trk_valid[1], dut.u_tile0.tile_trk_valid[0], dut.u_tile0.tile_done,
    apb_pslverr, apb_pready, raw_valid, trk_valid
  };

  bit checking = 1'b0;
  int checks = 0;
  int unknowns = 0;
  int high [SIGNALS];
  int cycle = 0;

  // Check every watched output in the middle of each clk and pclk cycle
  task automatic check_outputs(string edge_name);
    for (int i = 0; i < SIGNALS; i++) begin
      if ($isunknown(watched[i])) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT)
          $display("FOUR_STATE unknown %s = %b at %0.3f ns (%s)", name_of(i), watched[i], $realtime, edge_name);
      end else if (watched[i]) begin
        high[i]++;
      end
    end
    checks++;
  endtask

  always @(negedge clk) if (checking) check_outputs("clk");
  always @(negedge pclk) if (checking) check_outputs("pclk");

  always @(posedge clk) cycle <= cycle + 1;

  task automatic close_run();
    checking = 1'b0;
    for (int i = 0; i < SIGNALS; i++)
      $display("FOUR_STATE high %s %0d", name_of(i), high[i]);
    $display("FOUR_STATE %0d checks of %0d outputs to %0.1f ns, %0d unknown", checks, SIGNALS, $realtime, unknowns);
    $finish;
  endtask

  // APB transfers
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    string kind;

    kind = "read";
    if (write) kind = "write";
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'd0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited > APB_TIMEOUT_PCLK) begin
        $display("FOUR_STATE error: APB %s of 0x%03h had no apb_pready for %0d pclk cycles",
                 kind, address, APB_TIMEOUT_PCLK);
        close_run();
      end
    end
    $display("FOUR_STATE APB %s 0x%03h: data %h, pslverr %b, %0d wait states at %0.1f ns",
             kind, address, write ? data : apb_prdata, apb_pslverr, waited, $realtime);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Samples of one bin, with two tracks across tile 0 and one across tile 2
  function automatic logic [10*PADS-1:0] bin_samples(int bin);
    logic [10*PADS-1:0] data;
    int center;

    data = '0;
    for (int track = 0; track < 3; track++) begin
      center = (track == 0 ? 2 : track == 1 ? 8 : 29) + bin / 10;
      data[10*center +: 10] = 10'd300;
      data[10*(center-1) +: 10] = 10'd140;
      data[10*(center+1) +: 10] = 10'd120;
    end
    return data;
  endfunction

  task automatic play_event();
    for (int bin = 0; bin < BINS; bin++) begin
      @(posedge clk);
      #1;
      adc_data = bin_samples(bin);
      adc_strobe = 1'b1;
      adc_start = bin == 0;
      @(posedge clk);
      #1;
      adc_strobe = 1'b0;
      adc_start = 1'b0;
      repeat (SAMPLE_INTERVAL - 2) @(posedge clk);
    end
    $display("FOUR_STATE event of %0d bins ends at %0.1f ns", BINS, $realtime);

    // Accept the event a few cycles after its bin 29
    repeat (5) @(posedge clk);
    #1;
    l1a = 1'b1;
    @(posedge clk);
    #1;
    l1a = 1'b0;
  endtask

  // Start every SRAM word and read register as unknown
  initial begin
`ifdef FOUR_STATE_NETLIST
    for (int word = 0; word < 256; word++) begin
      dut.\u_raw0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
      dut.\u_raw1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
      dut.\u_raw2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
      dut.\u_raw3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
      dut.\u_trkq.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
      dut.\u_descq.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
    end
    dut.\u_raw0.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.\u_raw1.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.\u_raw2.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.\u_raw3.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.\u_trkq.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.\u_descq.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
`else
    for (int word = 0; word < 256; word++) begin
      dut.u_raw0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
      dut.u_raw1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
      dut.u_raw2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
      dut.u_raw3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
      dut.u_trkq.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
      dut.u_descq.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
    end
    dut.u_raw0.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.u_raw1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.u_raw2.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.u_raw3.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.u_trkq.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.u_descq.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
`endif
    $display("FOUR_STATE SRAM contents of u_raw0 to u_raw3, u_trkq and u_descq set unknown");
  end

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    $display("FOUR_STATE both resets low for %0.0f ns, clocks running", RESET_NS);
    #(RESET_NS);
    presetn = 1'b1;
    $display("FOUR_STATE presetn released at %0.1f ns", $realtime);
    repeat (CHECK_AFTER_CYCLES) @(posedge clk);
    #1;
    checking = 1'b1;
    $display("FOUR_STATE checks start at %0.1f ns", $realtime);

    // Read a core register while the core is still in reset, which must fail
    apb_transfer(1'b0, 12'h004, 32'd0);
    rst_n = 1'b1;
    $display("FOUR_STATE rst_n released at %0.1f ns", $realtime);
    repeat (CHECK_AFTER_CYCLES) @(posedge clk);

    // Configure, then read while the event runs
    apb_transfer(1'b0, 12'h000, 32'd0);
    apb_transfer(1'b1, 12'h004, 32'd20);
    fork
      play_event();
      begin
        apb_transfer(1'b0, 12'h004, 32'd0);
        apb_transfer(1'b0, 12'h01C, 32'd0);
        apb_transfer(1'b0, 12'h114, 32'd0);
        apb_transfer(1'b0, 12'h018, 32'd0);
      end
    join
    repeat (TAIL_CYCLES) @(posedge clk);
    $display("FOUR_STATE done");
    close_run();
  end

endmodule
