// Raw slice of one tile

module tkl_slice #(
  parameter int LANES = 12,
  parameter bit NEAR  = 1'b0,
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic [1:0]  raw_slot,
  input  logic        raw_lost,
  input  logic        read_start,
  input  logic [1:0]  read_slot,
  input  logic        credit,
  /* verilator lint_off UNUSEDSIGNAL */
  // A far slice ends its chain and takes nothing from it
  input  logic        chain_in_valid,
  input  logic [63:0] chain_in_data,
  input  logic        chain_in_held,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        chain_valid,
  output logic [63:0] chain_data,
  output logic        chain_far,
  output logic        chain_held,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  localparam int WORDS = (300 * LANES + 63) / 64;

  // Write side
  logic       write_clk;
  logic       writing;
  logic [7:0] write_address;

  tkl_clock_gate u_write_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (beat_valid | writing),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  tkl_raw_writer #(
    .LANES (LANES)
  ) u_writer (
    .clk           (write_clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .raw_slot      (raw_slot),
    .raw_lost      (raw_lost),
    .writing       (writing),
    .write_address (write_address),
    .word          (ram_write_data)
  );

  // Read side
  logic        read_clk;
  logic [6:0]  rows_left;
  logic [7:0]  read_address;
  logic [7:0]  row_address;
  logic        read_go;
  logic        pending;
  logic        held;
  logic        capture;
  logic        send;
  logic        credit_in;
  logic [$clog2(DEPTH+1)-1:0] credits;
  logic        active;
  logic [63:0] read_word;

  // Keep the read side clocked from the start until the last credit is back
  // A near slice also clocks while the far slice holds a word, since that word passes through here.
  assign active = read_start | (rows_left != 7'd0) | pending | held | credit | credit_in
                  | (credits != DEPTH[$clog2(DEPTH+1)-1:0]) | (NEAR & (chain_valid | chain_in_held));

  tkl_clock_gate u_read_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Read a row while the port is free and no row waits on the outputs
  // The first row is read in the cycle of the start, from the slot's base.
  assign row_address = read_start ? 8'(WORDS) * 8'(read_slot) : read_address;
  assign read_go     = (read_start | (rows_left != 7'd0)) & ~writing & ~pending;

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_left    <= 7'd0;
      read_address <= 8'd0;
    end else if (read_start | read_go) begin
      rows_left    <= (read_start ? 7'(WORDS) : rows_left) - 7'(read_go);
      read_address <= row_address + 8'(read_go);
    end
  end

  // Hold a row on the SRAM outputs until the read register is free
  assign capture = pending & (~held | send);

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      held    <= 1'b0;
    end else begin
      pending <= read_go | (pending & ~capture);
      held    <= capture | (held & ~send);
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 64'd0;
    end else if (capture) begin
      read_word <= ram_read_data;
    end
  end

  // Count the free places of this tile in the output buffer
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= credit;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= DEPTH[$clog2(DEPTH+1)-1:0];
    end else if (credit_in != send) begin
      credits <= send ? credits - 1'b1 : credits + 1'b1;
    end
  end

  // Drive the SRAM, writes first
  assign ram_enable  = writing | read_go;
  assign ram_write   = writing;
  assign ram_address = writing ? write_address : row_address;

  assign chain_held = held;

  if (NEAR) begin : g_near

    logic [63:0] stage_data;
    logic        stage_valid;
    logic        stage_far;

    // Send when a place is free and the far slice's word does not pass
    assign send = held & ((credits != '0) | credit_in) & ~chain_in_valid;

    // Register the chain stage
    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_data <= 64'd0;
        stage_far  <= 1'b0;
      end else if (chain_in_valid | send) begin
        stage_data <= chain_in_valid ? chain_in_data : read_word;
        stage_far  <= chain_in_valid;
      end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= chain_in_valid | send;
      end
    end

    assign chain_valid = stage_valid;
    assign chain_data  = stage_data;
    assign chain_far   = stage_far;

  end else begin : g_far

    // Send from the read register straight into the near slice's stage
    assign send        = held & ((credits != '0) | credit_in);
    assign chain_valid = send;
    assign chain_data  = read_word;
    assign chain_far   = 1'b1;

  end

endmodule
