// Fit block

module tkl_fit_block #(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  // No explicit clock gate sits in this block, so the scan enable is not read here
  // verilator lint_off UNUSEDSIGNAL
  input  logic                scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]          tile_index,
  input  logic                cluster_valid,
  input  logic                cluster_first,
  input  logic                cluster_last,
  input  logic [4:0]          cluster_bin,
  input  logic                cluster0_found,
  input  logic [4:0]          cluster0_pad,
  input  logic [12:0]         cluster0_position,
  input  logic [11:0]         cluster0_sum,
  input  logic                cluster1_found,
  input  logic [4:0]          cluster1_pad,
  input  logic [12:0]         cluster1_position,
  input  logic [11:0]         cluster1_sum,
  input  logic [LANES*4-1:0]  late_count,
  input  logic [LANES*15-1:0] charge,
  input  logic [4:0]          min_points,
  input  logic [4:0]          open_distance,
  input  logic [5:0]          electron_threshold,
  input  logic [3:0]          class_shift,
  output logic [63:0]         tile_trk_data,
  output logic [1:0]          tile_trk_valid,
  output logic                tile_done
);

  localparam logic [4:0] FINAL_STEP = 5'd17;

  logic [1:0]       take;
  logic             clear;
  logic             last;
  logic [1:0][3:0]  point_w;
  logic [1:0][8:0]  point_wt;
  logic [1:0][13:0] point_wtt;
  logic [1:0][16:0] point_wx;
  logic [1:0][21:0] point_wxt;
  logic [1:0][12:0] point_x;
  logic [1:0][4:0]  point_pad;

  logic [1:0][4:0]  count;
  logic [1:0][12:0] last_position;
  logic [1:0][4:0]  last_pad;
  logic [1:0][8:0]  sw;
  logic [1:0][12:0] swt;
  logic [1:0][16:0] swtt;
  logic [1:0][21:0] swx;
  logic [1:0][25:0] swxt;

  logic [1:0]       valid;
  logic [1:0]       saturated;
  logic [1:0][7:0]  slope;
  logic [1:0][12:0] offset;

  tkl_fit_assign u_assign (
    .clk              (clk),
    .rst_n            (rst_n),
    .cluster_valid    (cluster_valid),
    .cluster_first    (cluster_first),
    .cluster_last     (cluster_last),
    .cluster_bin      (cluster_bin),
    .cluster_found    ({cluster1_found, cluster0_found}),
    .cluster_pad      ({cluster1_pad, cluster0_pad}),
    .cluster_position ({cluster1_position, cluster0_position}),
    .cluster_sum      ({cluster1_sum, cluster0_sum}),
    .open_distance    (open_distance),
    .unit_count       (count),
    .unit_position    (last_position),
    .take             (take),
    .clear            (clear),
    .last             (last),
    .point_w          (point_w),
    .point_wt         (point_wt),
    .point_wtt        (point_wtt),
    .point_wx         (point_wx),
    .point_wxt        (point_wxt),
    .point_x          (point_x),
    .point_pad        (point_pad)
  );

  // Latch the result settings at the last bin, so that a write made for the next event leaves this result alone
  logic [4:0] event_min_points;
  logic [5:0] event_electron_threshold;
  logic [3:0] event_class_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_min_points         <= '0;
      event_electron_threshold <= '0;
      event_class_shift        <= '0;
    end else if (cluster_valid & cluster_last) begin
      event_min_points         <= min_points;
      event_electron_threshold <= electron_threshold;
      event_class_shift        <= class_shift;
    end
  end

  // Count the result steps from the last bin
  // Step 1 comes 3 cycles after cluster_last, and tile_done follows step 17, 20 cycles after cluster_last.
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (last) begin
      step <= 5'd1;
    end else if (step != '0) begin
      step <= (step == FINAL_STEP) ? 5'd0 : step + 5'd1;
    end
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    tkl_fit_unit u_fit (
      .clk           (clk),
      .rst_n         (rst_n),
      .take          (take[unit]),
      .clear         (clear),
      .point_w       (point_w[unit]),
      .point_wt      (point_wt[unit]),
      .point_wtt     (point_wtt[unit]),
      .point_wx      (point_wx[unit]),
      .point_wxt     (point_wxt[unit]),
      .point_x       (point_x[unit]),
      .point_pad     (point_pad[unit]),
      .count         (count[unit]),
      .last_position (last_position[unit]),
      .last_pad      (last_pad[unit]),
      .sw            (sw[unit]),
      .swt           (swt[unit]),
      .swtt          (swtt[unit]),
      .swx           (swx[unit]),
      .swxt          (swxt[unit])
    );

    tkl_result u_result (
      .clk        (clk),
      .rst_n      (rst_n),
      .step       (step),
      .min_points (event_min_points),
      .count      (count[unit]),
      .sw         (sw[unit]),
      .swt        (swt[unit]),
      .swtt       (swtt[unit]),
      .swx        (swx[unit]),
      .swxt       (swxt[unit]),
      .valid      (valid[unit]),
      .saturated  (saturated[unit]),
      .slope      (slope[unit]),
      .offset     (offset[unit])
    );
  end

  tkl_tracklet_out #(
    .LANES (LANES)
  ) u_tracklet_out (
    .clk                (clk),
    .rst_n              (rst_n),
    .tile_index         (tile_index),
    .step               (step),
    .electron_threshold (event_electron_threshold),
    .class_shift        (event_class_shift),
    .late_count         (late_count),
    .charge             (charge),
    .pad                (last_pad),
    .valid              (valid),
    .saturated          (saturated),
    .slope              (slope),
    .offset             (offset),
    .tile_trk_data      (tile_trk_data),
    .tile_trk_valid     (tile_trk_valid),
    .tile_done          (tile_done)
  );

endmodule
