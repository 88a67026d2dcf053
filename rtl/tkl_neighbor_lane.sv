// Neighbor lane

module tkl_neighbor_lane (
  input  logic        clk,
  input  logic        strobe_clock,
  input  logic        root_clock,
  input  logic        rst_n,
  input  logic        smp_strobe,
  input  logic        stage2,
  input  logic        beyond_end,
  input  logic [9:0]  sample,
  input  logic [10:0] pedestal,
  input  logic [9:0]  hit_threshold,
  output logic [9:0]  value
);

  logic [11:0] level;
  logic [11:0] limit;
  logic        hit_next;
  logic [9:0]  held_sample;
  logic        hit;
  logic        active;
  logic [10:0] corrected;

  // Compare the sample with pedestal plus threshold
  // Both sides carry an offset of 1024, so the signed test becomes an unsigned one.
  // A pad beyond the macro end never hits, whatever its pedestal.
  assign level    = {2'b01, sample};
  assign limit    = {2'b00, hit_threshold} + {1'b0, !pedestal[10], pedestal[9:0]};
  assign hit_next = level >= limit && !beyond_end;

  // Hold the hit bit, and the sample only with a hit
  // The corrected value is read only behind a hit, so a quiet pad keeps its old sample and the
  // subtractor below stays still. Both registers sit on the strobe clock, so the sample's own
  // gate is clocked once a strobe and not in every cycle.
  always_ff @(posedge strobe_clock or negedge rst_n) begin
    if (!rst_n)
      hit <= 1'b0;
    else
      hit <= hit_next;
  end

  always_ff @(posedge strobe_clock or negedge rst_n) begin
    if (!rst_n)
      held_sample <= '0;
    else if (hit_next)
      held_sample <= sample;
  end

  // Mark a hit or a return to rest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      active <= 1'b0;
    else if (smp_strobe)
      active <= hit_next || hit;
    else if (stage2)
      active <= 1'b0;
  end

  // Subtract and saturate
  assign corrected = {1'b0, held_sample} - pedestal;

  always_ff @(posedge root_clock or negedge rst_n) begin
    if (!rst_n)
      value <= '0;
    else if (stage2 && active)
      value <= !hit ? 10'd0 : corrected[10] ? 10'h3FF : corrected[9:0];
  end

endmodule
