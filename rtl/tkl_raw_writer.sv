// Raw SRAM writer

module tkl_raw_writer #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic [1:0]  raw_slot,
  input  logic        raw_lost,
  output logic        writing,
  output logic [7:0]  write_address,
  output logic [63:0] word
);

  localparam int WORDS = (300 * LANES + 63) / 64;

  logic       high_half;
  logic [6:0] word_index;

  // Put each beat into its half of the word
  // The first beat of a word fills the low half and the second the high half, so a beat loads
  // 32 flip-flops instead of shifting all 64.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word[31:0] <= 32'd0;
    else if (beat_valid && !high_half)
      word[31:0] <= beat_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word[63:32] <= 32'd0;
    else if (beat_valid && high_half)
      word[63:32] <= beat_data;
  end

  // Address the word in the event's slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_address <= 8'd0;
    else if (beat_valid)
      write_address <= 8'(WORDS) * 8'(raw_slot) + 8'(word_index);
  end

  // Count beats and words
  // Every event has exactly 2*WORDS beats, so both counters wrap back to zero by themselves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= 1'b0;
    end else if (beat_valid) begin
      high_half <= ~high_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 7'd0;
    end else if (beat_valid & high_half) begin
      word_index <= (word_index == 7'(WORDS - 1)) ? 7'd0 : word_index + 7'd1;
    end
  end

  // Write each whole word of a kept event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else begin
      writing <= beat_valid & high_half & ~raw_lost;
    end
  end

endmodule
