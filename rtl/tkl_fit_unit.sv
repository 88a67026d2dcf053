// Fit unit sums

module tkl_fit_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take,
  input  logic        clear,
  input  logic [3:0]  point_w,
  input  logic [8:0]  point_wt,
  input  logic [13:0] point_wtt,
  input  logic [16:0] point_wx,
  input  logic [21:0] point_wxt,
  input  logic [12:0] point_x,
  input  logic [4:0]  point_pad,
  output logic [4:0]  count,
  output logic [12:0] last_position,
  output logic [4:0]  last_pad,
  output logic [8:0]  sw,
  output logic [12:0] swt,
  output logic [16:0] swtt,
  output logic [21:0] swx,
  output logic [25:0] swxt
);

  // Restart the sums with bin 0, then add each point taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      sw    <= '0;
      swt   <= '0;
      swtt  <= '0;
      swx   <= '0;
      swxt  <= '0;
    end else if (clear) begin
      count <= {4'd0, take};
      sw    <= take ? 9'(point_w) : '0;
      swt   <= take ? 13'(point_wt) : '0;
      swtt  <= take ? 17'(point_wtt) : '0;
      swx   <= take ? 22'($signed(point_wx)) : '0;
      swxt  <= take ? 26'($signed(point_wxt)) : '0;
    end else if (take) begin
      count <= count + 5'd1;
      sw    <= sw + 9'(point_w);
      swt   <= swt + 13'(point_wt);
      swtt  <= swtt + 17'(point_wtt);
      swx   <= swx + 22'($signed(point_wx));
      swxt  <= swxt + 26'($signed(point_wxt));
    end
  end

  // Hold the last cluster taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_position <= '0;
      last_pad      <= '0;
    end else if (take) begin
      last_position <= point_x;
      last_pad      <= point_pad;
    end
  end

endmodule
