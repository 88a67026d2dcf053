// Tile feeder and raw packer

module tkl_feeder #(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                accept,
  input  logic                smp_strobe,
  input  logic [LANES*10-1:0] adc_data,
  output logic [LANES*10-1:0] samples,
  output logic                beat_valid,
  output logic [31:0]         beat_data
);

  localparam int BIN_BITS   = LANES * 10;
  localparam int WORDS      = (300 * LANES + 63) / 64;
  localparam int LAST_START = (29 * BIN_BITS) / 32;
  localparam int LAST_BEATS = 2 * WORDS - LAST_START;

  logic         gated_clk;
  logic         beat_clk;
  logic         finishing;
  logic [255:0] stream;
  logic [2:0]   limit;
  logic [2:0]   step;
  logic         emitting;

  // Gate the input register with accept
  tkl_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Hold the samples of the tile
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
    end else begin
      samples <= adc_data;
    end
  end

  // Gate the packer from the registered strobe
  // The packer starts a cycle after the samples load, so its gate needs no port in its enable.
  tkl_clock_gate u_beat_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (smp_strobe | emitting | beat_valid | finishing),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // Step through the beats of a bin
  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      step     <= 3'd0;
    end else if (smp_strobe) begin
      emitting <= 1'b1;
      step     <= 3'd0;
    end else if (emitting) begin
      emitting <= (step + 3'd1 != limit);
      step     <= step + 3'd1;
    end
  end

  // Load the beat register
  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= 32'd0;
    end else if (emitting) begin
      beat_data <= stream[32*step +: 32];
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emitting;
    end
  end

  if (BIN_BITS % 32 == 0) begin : g_whole

    // Cut whole beats straight from the samples
    assign stream    = 256'(samples);
    assign limit     = 3'(BIN_BITS / 32);
    assign finishing = 1'b0;

  end else begin : g_carry

    logic [31:0] carry;
    logic [4:0]  carry_bits;
    logic [7:0]  bin_bits;
    logic [7:0]  bin_start;
    logic        last_bin;

    // Append the held samples to the carried bits
    assign stream   = (256'(samples) << carry_bits) | 256'(carry);
    assign bin_bits = 8'(carry_bits) + 8'(BIN_BITS);
    assign last_bin = (bin_start == 8'(LAST_START));
    assign limit    = last_bin ? 3'(LAST_BEATS) : bin_bits[7:5];

    // Take the partial beat one cycle after the last whole one
    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        finishing <= 1'b0;
      end else begin
        finishing <= emitting & (step + 3'd1 == limit);
      end
    end

    // Carry the partial beat into the next bin
    // The last bin pads the stream with zeros to whole words and clears the carry.
    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        carry      <= 32'd0;
        carry_bits <= 5'd0;
        bin_start  <= 8'd0;
      end else if (finishing) begin
        carry      <= last_bin ? 32'd0 : stream[32*step +: 32];
        carry_bits <= last_bin ? 5'd0 : bin_bits[4:0];
        bin_start  <= last_bin ? 8'd0 : bin_start + 8'(limit);
      end
    end

  end

endmodule
