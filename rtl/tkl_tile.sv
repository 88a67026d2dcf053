// Tracklet tile

module tkl_tile #(
  parameter int LANES = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              tile_index,
  input  logic [(LANES+2)*10-1:0] smp_data,
  input  logic                    smp_strobe,
  input  logic                    smp_start,
  input  logic                    cfg_write,
  input  logic                    cfg_read,
  input  logic [11:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic [31:0]             cfg_rdata,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chain inputs are used once the chains are stitched
  input  logic [3:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]             tile_trk_data,
  output logic [1:0]              tile_trk_valid,
  output logic                    tile_done,
  output logic [3:0]              scan_out
);

  // Retime the reset at the tile's edge
  // The top's core reset crosses up to 4 mm of the macro, so the tile takes it on one register
  // beside its pin and resets its logic from there, one edge after the top's logic. In scan
  // test the reset comes straight from the port.
  logic reset_stage;
  logic tile_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_stage <= 1'b0;
    else
      reset_stage <= 1'b1;
  end

  assign tile_rst_n = scan_mode ? rst_n : reset_stage;

  logic [4:0]              bin;
  logic                    first_bin;
  logic [9:2]              stage;
  logic                    strobe_clock;
  logic                    root_enable;
  logic                    root_clock;
  logic                    cluster_valid;
  logic                    cluster_first;
  logic                    cluster_last;

  logic [(LANES+2)*11-1:0] pedestal;
  logic [9:0]              hit_threshold;
  logic [11:0]             cluster_threshold;
  logic [3:0]              peak_spacing;
  logic [4:0]              late_bin;
  logic [4:0]              min_points;
  logic [4:0]              open_distance;
  logic [5:0]              electron_threshold;
  logic [3:0]              class_shift;

  logic [(LANES+2)*10-1:0] value;
  logic [LANES-1:0]        active;
  logic [LANES*4-1:0]      late_count;
  logic [LANES*15-1:0]     charge;

  logic                    cluster0_found;
  logic [4:0]              cluster0_pad;
  logic [12:0]             cluster0_position;
  logic [11:0]             cluster0_sum;
  logic                    cluster1_found;
  logic [4:0]              cluster1_pad;
  logic [12:0]             cluster1_position;
  logic [11:0]             cluster1_sum;

  assign scan_out = '0;

  tkl_tile_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .smp_strobe    (smp_strobe),
    .smp_start     (smp_start),
    .bin           (bin),
    .first_bin     (first_bin),
    .stage         (stage),
    .root_enable   (root_enable),
    .cluster_valid (cluster_valid),
    .cluster_first (cluster_first),
    .cluster_last  (cluster_last)
  );

  tkl_tile_config #(
    .LANES (LANES)
  ) u_config (
    .clk                (clk),
    .rst_n              (tile_rst_n),
    .tile_index         (tile_index),
    .cfg_write          (cfg_write),
    .cfg_read           (cfg_read),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .pedestal           (pedestal),
    .hit_threshold      (hit_threshold),
    .cluster_threshold  (cluster_threshold),
    .peak_spacing       (peak_spacing),
    .late_bin           (late_bin),
    .min_points         (min_points),
    .open_distance      (open_distance),
    .electron_threshold (electron_threshold),
    .class_shift        (class_shift)
  );

  // Clock the sample stage on strobes only
  // smp_strobe comes from a register of the top one cycle ahead of the edge that takes the sample.
  tkl_clock_gate u_strobe_gate (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .enable      (smp_strobe),
    .test_enable (scan_en),
    .gated_clk   (strobe_clock)
  );

  // Stop lanes, position and fit outside the window and result tail
  tkl_clock_gate u_root_gate (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clock)
  );

  // Threshold the pads beside the tile
  tkl_neighbor_lane u_north (
    .clk           (clk),
    .strobe_clock  (strobe_clock),
    .root_clock    (root_clock),
    .rst_n         (tile_rst_n),
    .smp_strobe    (smp_strobe),
    .stage2        (stage[2]),
    .beyond_end    (tile_index == 2'd0),
    .sample        (smp_data[9:0]),
    .pedestal      (pedestal[10:0]),
    .hit_threshold (hit_threshold),
    .value         (value[9:0])
  );

  tkl_neighbor_lane u_south (
    .clk           (clk),
    .strobe_clock  (strobe_clock),
    .root_clock    (root_clock),
    .rst_n         (tile_rst_n),
    .smp_strobe    (smp_strobe),
    .stage2        (stage[2]),
    .beyond_end    (tile_index == 2'd3),
    .sample        (smp_data[10*(LANES+1) +: 10]),
    .pedestal      (pedestal[11*(LANES+1) +: 11]),
    .hit_threshold (hit_threshold),
    .value         (value[10*(LANES+1) +: 10])
  );

  // Process the own pads
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    tkl_lane u_lane (
      .clk           (clk),
      .strobe_clock  (strobe_clock),
      .root_clock    (root_clock),
      .rst_n         (tile_rst_n),
      .scan_en       (scan_en),
      .smp_strobe    (smp_strobe),
      .smp_start     (smp_start),
      .first_bin     (first_bin),
      .stage2        (stage[2]),
      .stage3        (stage[3]),
      .bin           (bin),
      .sample        (smp_data[10*(i+1) +: 10]),
      .pedestal      (pedestal[11*(i+1) +: 11]),
      .hit_threshold (hit_threshold),
      .peak_spacing  (peak_spacing),
      .late_bin      (late_bin),
      .active        (active[i]),
      .value         (value[10*(i+1) +: 10]),
      .late_count    (late_count[4*i +: 4]),
      .charge        (charge[15*i +: 15])
    );
  end

  tkl_position #(
    .LANES (LANES)
  ) u_position (
    .clk               (root_clock),
    .rst_n             (tile_rst_n),
    .stage             (stage[9:3]),
    .cluster_threshold (cluster_threshold),
    .value             (value),
    .active            (active),
    .cluster0_found    (cluster0_found),
    .cluster0_pad      (cluster0_pad),
    .cluster0_position (cluster0_position),
    .cluster0_sum      (cluster0_sum),
    .cluster1_found    (cluster1_found),
    .cluster1_pad      (cluster1_pad),
    .cluster1_position (cluster1_position),
    .cluster1_sum      (cluster1_sum)
  );

  tkl_fit_block #(
    .LANES (LANES)
  ) u_fit_block (
    .clk                (root_clock),
    .rst_n              (tile_rst_n),
    .scan_en            (scan_en),
    .tile_index         (tile_index),
    .cluster_valid      (cluster_valid),
    .cluster_first      (cluster_first),
    .cluster_last       (cluster_last),
    .cluster_bin        (bin),
    .cluster0_found     (cluster0_found),
    .cluster0_pad       (cluster0_pad),
    .cluster0_position  (cluster0_position),
    .cluster0_sum       (cluster0_sum),
    .cluster1_found     (cluster1_found),
    .cluster1_pad       (cluster1_pad),
    .cluster1_position  (cluster1_position),
    .cluster1_sum       (cluster1_sum),
    .late_count         (late_count),
    .charge             (charge),
    .min_points         (min_points),
    .open_distance      (open_distance),
    .electron_threshold (electron_threshold),
    .class_shift        (class_shift),
    .tile_trk_data      (tile_trk_data),
    .tile_trk_valid     (tile_trk_valid),
    .tile_done          (tile_done)
  );

endmodule
