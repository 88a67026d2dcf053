// Pad lane

module tkl_lane (
  input  logic        clk,
  input  logic        strobe_clock,
  input  logic        root_clock,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_strobe,
  input  logic        smp_start,
  input  logic        first_bin,
  input  logic        stage2,
  input  logic        stage3,
  input  logic [4:0]  bin,
  input  logic [9:0]  sample,
  input  logic [10:0] pedestal,
  input  logic [9:0]  hit_threshold,
  input  logic [3:0]  peak_spacing,
  input  logic [4:0]  late_bin,
  output logic        active,
  output logic [9:0]  value,
  output logic [3:0]  late_count,
  output logic [14:0] charge
);

  logic [11:0] level;
  logic [11:0] limit;
  logic        hit_next;
  logic [9:0]  held_sample;
  logic        hit;
  logic        lane_clock;
  logic [10:0] corrected;
  logic [9:0]  value_next;
  logic [9:0]  value_before;
  logic        rising;
  logic        rising_before;
  logic        peak_seen;
  logic [4:0]  peak_found_bin;
  logic [4:0]  gap;
  logic        peak;
  logic        accepted;
  logic        late;

  // Compare the sample with pedestal plus threshold
  // Both sides carry an offset of 1024, so the signed test becomes an unsigned one.
  assign level    = {2'b01, sample};
  assign limit    = {2'b00, hit_threshold} + {1'b0, !pedestal[10], pedestal[9:0]};
  assign hit_next = level >= limit;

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

  // Open the lane for a hit, its return to rest and bin 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      active <= 1'b0;
    else if (smp_strobe)
      active <= smp_start || hit_next || hit;
    else if (stage3)
      active <= 1'b0;
  end

  tkl_clock_gate u_gate (
    .clk         (root_clock),
    .rst_n       (rst_n),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  // Subtract and saturate
  // A hit implies a corrected value of at least zero, so only the upper limit needs saturation.
  assign corrected    = {1'b0, held_sample} - pedestal;
  assign value_next   = !hit ? 10'd0 : corrected[10] ? 10'h3FF : corrected[9:0];
  assign value_before = first_bin ? 10'd0 : value;

  // Register value and derivative sign
  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      value         <= '0;
      rising        <= 1'b0;
      rising_before <= 1'b0;
    end else if (stage2) begin
      value         <= value_next;
      rising        <= value_next > value_before;
      rising_before <= rising;
    end
  end

  // Find peaks and check spacing
  // A peak is found one bin after it lies, so the found bin is kept and the late test is strict.
  assign peak     = rising_before && !rising && !first_bin;
  assign gap      = bin - peak_found_bin;
  assign accepted = peak && (!peak_seen || gap >= {1'b0, peak_spacing});
  assign late     = bin > late_bin;

  // Count late peaks and sum charge
  // Peaks lie at least two bins apart, so at most 15 fit in an event and the count needs no limit.
  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      peak_seen      <= 1'b0;
      peak_found_bin <= '0;
      late_count     <= '0;
      charge         <= '0;
    end else if (stage3) begin
      if (first_bin) begin
        peak_seen  <= 1'b0;
        late_count <= '0;
        charge     <= {5'b00000, value};
      end else begin
        charge <= charge + {5'b00000, value};
        if (accepted) begin
          peak_seen      <= 1'b1;
          peak_found_bin <= bin;
          if (late)
            late_count <= late_count + 4'd1;
        end
      end
    end
  end

endmodule
