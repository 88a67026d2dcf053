// Clock gate wrapper

module tkl_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Hold the gate open through reset
  // Registers behind the gate then see clock edges during the minimum reset length.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | !rst_n),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
