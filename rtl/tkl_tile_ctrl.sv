// Tile control

module tkl_tile_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       smp_strobe,
  input  logic       smp_start,
  output logic [4:0] bin,
  output logic       first_bin,
  output logic [9:2] stage,
  output logic       root_enable,
  output logic       cluster_valid,
  output logic       cluster_first,
  output logic       cluster_last
);

  // Keep the root clock running to cycle 31 after a bin-29 strobe, so that the fit block can drop tile_done
  localparam logic [4:0] TAIL = 5'd30;

  logic       last_strobe;
  logic       window;
  logic [4:0] tail;

  assign last_strobe = smp_strobe && !smp_start && bin == 5'd28;

  // Count bins of the event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin       <= '0;
      first_bin <= 1'b0;
    end else if (smp_strobe) begin
      bin       <= smp_start ? 5'd0 : bin + 5'd1;
      first_bin <= smp_start;
    end
  end

  // Step the sample through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage         <= '0;
      cluster_valid <= 1'b0;
      cluster_first <= 1'b0;
      cluster_last  <= 1'b0;
    end else if (smp_strobe || stage != '0 || cluster_valid) begin
      stage         <= {stage[8:2], smp_strobe};
      cluster_valid <= stage[9];
      cluster_first <= stage[9] && first_bin;
      cluster_last  <= stage[9] && bin == 5'd29;
    end
  end

  // Track the window and the result tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window <= 1'b0;
    else if (smp_strobe)
      window <= !last_strobe;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tail <= '0;
    else if (last_strobe)
      tail <= TAIL;
    else if (tail != '0)
      tail <= tail - 5'd1;
  end

  // Enable the root gate one cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      root_enable <= 1'b0;
    else
      root_enable <= smp_strobe || window || tail > 5'd1;
  end

endmodule
