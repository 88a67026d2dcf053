// Radix-4 restoring divider

module tkl_divider #(
  parameter int DIVISOR_WIDTH  = 25,
  parameter int QUOTIENT_WIDTH = 14
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    load,
  input  logic                                    step,
  input  logic [DIVISOR_WIDTH+QUOTIENT_WIDTH-1:0] numerator,
  input  logic [DIVISOR_WIDTH-1:0]                divisor,
  input  logic [DIVISOR_WIDTH+1:0]                divisor_triple,
  output logic [QUOTIENT_WIDTH-1:0]               quotient
);

  localparam int WIDE = DIVISOR_WIDTH + 3;

  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [QUOTIENT_WIDTH-1:0] shifter;

  // Bring down the next two numerator bits
  logic [WIDE-1:0] partial;
  logic [WIDE-1:0] less_one;
  logic [WIDE-1:0] less_two;
  logic [WIDE-1:0] less_three;

  assign partial    = {1'b0, remainder, shifter[QUOTIENT_WIDTH-1 -: 2]};
  assign less_one   = partial - WIDE'(divisor);
  assign less_two   = partial - WIDE'({divisor, 1'b0});
  assign less_three = partial - WIDE'(divisor_triple);

  // Keep the largest multiple that fits
  logic [1:0]               digit;
  logic [DIVISOR_WIDTH-1:0] remainder_next;

  always_comb begin
    if (!less_three[WIDE-1]) begin
      digit          = 2'd3;
      remainder_next = less_three[DIVISOR_WIDTH-1:0];
    end else if (!less_two[WIDE-1]) begin
      digit          = 2'd2;
      remainder_next = less_two[DIVISOR_WIDTH-1:0];
    end else if (!less_one[WIDE-1]) begin
      digit          = 2'd1;
      remainder_next = less_one[DIVISOR_WIDTH-1:0];
    end else begin
      digit          = 2'd0;
      remainder_next = partial[DIVISOR_WIDTH-1:0];
    end
  end

  // Shift numerator bits out and quotient digits in
  // The quotient is exact for a numerator below divisor * 2^QUOTIENT_WIDTH. A larger one makes the first digit 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      shifter   <= '0;
    end else if (load) begin
      remainder <= numerator[DIVISOR_WIDTH+QUOTIENT_WIDTH-1:QUOTIENT_WIDTH];
      shifter   <= numerator[QUOTIENT_WIDTH-1:0];
    end else if (step) begin
      remainder <= remainder_next;
      shifter   <= {shifter[QUOTIENT_WIDTH-3:0], digit};
    end
  end

  assign quotient = shifter;

endmodule
