// Scan shift testbench
`timescale 1ns/1ps

module tkl_scan_tb;

`ifdef SCAN_TILE
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 8;
`endif
  localparam int DEPTH = 65536;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [DEPTH];
  string pattern_file;
  string result_file;
  int cycles = 0;
  int result;

`ifdef SCAN_TILE
  logic [31:0] cfg_rdata;
  logic [63:0] tile_trk_data;
  logic [1:0] tile_trk_valid;
  logic tile_done;

  tkl_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .tile_index     (2'd0),
    .smp_data       ('0),
    .smp_strobe     (1'b0),
    .smp_start      (1'b0),
    .cfg_write      (1'b0),
    .cfg_read       (1'b0),
    .cfg_addr       (12'd0),
    .cfg_wdata      (32'd0),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .tile_trk_data  (tile_trk_data),
    .tile_trk_valid (tile_trk_valid),
    .tile_done      (tile_done),
    .scan_out       (scan_out)
  );
`else
  logic [31:0] trk_data;
  logic trk_valid;
  logic [63:0] raw_data;
  logic raw_valid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  tkl_top dut (
    .adc_data    ('0),
    .adc_strobe  (1'b0),
    .adc_start   (1'b0),
    .clk         (clk),
    .rst_n       (1'b1),
    .trk_data    (trk_data),
    .trk_valid   (trk_valid),
    .trk_ready   (1'b0),
    .raw_data    (raw_data),
    .raw_valid   (raw_valid),
    .raw_ready   (1'b0),
    .l1a         (1'b0),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN_TB ERROR +pattern=FILE, +result=FILE and +cycles=N are required");
      $finish;
    end
    if (cycles < 1 || cycles > DEPTH) begin
      $display("SCAN_TB ERROR %0d cycles asked, 1 to %0d possible", cycles, DEPTH);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    result = $fopen(result_file, "w");
    if (result == 0) begin
      $display("SCAN_TB ERROR cannot write %s", result_file);
      $finish;
    end
    $display("SCAN_TB %0d chains, %0d shift cycles of 40 ns", CHAINS, cycles);

    // Enter shift with the clocks low, so that every clock gate latch opens
    #5;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #5;

    // Drive, clock both domains, then record scan_out before the next drive
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #10 clk = 1'b1;
      #5 pclk = 1'b1;
      #15 clk = 1'b0;
      #5 pclk = 1'b0;
      #3 $fdisplay(result, "%b", scan_out);
      #2;
      if (cycle % 1000 == 999) $display("SCAN_TB cycle %0d", cycle + 1);
    end
    $fclose(result);
    $display("SCAN_TB done");
    $finish;
  end

endmodule
