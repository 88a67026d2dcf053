// Cluster offset divider

module tkl_position_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        step,
  input  logic        finish,
  input  logic [9:0]  dividend,
  input  logic [11:0] divisor,
  input  logic        negative,
  input  logic [4:0]  pad,
  output logic [12:0] position
);

  logic [11:0] partial;
  logic [14:0] twice;
  logic [14:0] four;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the sign and the bits below the divisor width of each trial are read
  logic [14:0] trial_high;
  logic [14:0] trial_low_clear;
  logic [14:0] trial_low_set;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        bit_high;
  logic        bit_low;
  logic [11:0] remainder_next;
  logic [11:0] remainder;
  logic [5:0]  quotient;
  logic        half;
  logic [7:0]  magnitude [2];
  logic [12:0] placed [2];

  // Take bit 7 from an equality
  // The offset never exceeds 128, so bit 7 is set only when 2|n| equals the sum, and the other bits are then zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      half <= 1'b0;
    else if (start)
      half <= {1'b0, dividend, 1'b0} == divisor;
  end

  // Retire two quotient bits
  // All three trial differences are formed at once and the quotient bits only select among them.
  assign partial         = start ? {1'b0, dividend, 1'b0} : remainder;
  assign twice           = {2'b00, partial, 1'b0};
  assign four            = {1'b0, partial, 2'b00};
  assign trial_high      = twice - {3'b000, divisor};
  assign trial_low_clear = four - {3'b000, divisor};
  assign trial_low_set   = four - {2'b00, divisor, 1'b0} - {3'b000, divisor};
  assign bit_high        = !trial_high[14];
  assign bit_low         = bit_high ? !trial_low_set[14] : !trial_low_clear[14];

  always_comb begin
    case ({bit_high, bit_low})
      2'b00:   remainder_next = four[11:0];
      2'b01:   remainder_next = trial_low_clear[11:0];
      2'b10:   remainder_next = {trial_high[10:0], 1'b0};
      default: remainder_next = trial_low_set[11:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient  <= '0;
    end else if (start || step) begin
      remainder <= remainder_next;
      quotient  <= {quotient[3:0], bit_high, bit_low};
    end
  end

  // Place the offset beside its pad for either last bit
  // A negative offset borrows from the pad field, so a zero quotient must keep the pad as it is.
  for (genvar last = 0; last < 2; last++) begin : g_last
    assign magnitude[last] = half ? 8'd128 : {1'b0, quotient, 1'(last)};
    assign placed[last]    = negative && magnitude[last] != 8'd0 ? {pad - 5'd1, 8'd0 - magnitude[last]} : {pad, magnitude[last]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      position <= '0;
    else if (finish)
      position <= bit_high ? placed[1] : placed[0];
  end

endmodule
