// Cluster assignment

module tkl_fit_assign (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cluster_valid,
  input  logic             cluster_first,
  input  logic             cluster_last,
  input  logic [4:0]       cluster_bin,
  input  logic [1:0]       cluster_found,
  input  logic [1:0][4:0]  cluster_pad,
  input  logic [1:0][12:0] cluster_position,
  input  logic [1:0][11:0] cluster_sum,
  input  logic [4:0]       open_distance,
  input  logic [1:0][4:0]  unit_count,
  input  logic [1:0][12:0] unit_position,
  output logic [1:0]       take,
  output logic             clear,
  output logic             last,
  output logic [1:0][3:0]  point_w,
  output logic [1:0][8:0]  point_wt,
  output logic [1:0][13:0] point_wtt,
  output logic [1:0][16:0] point_wx,
  output logic [1:0][21:0] point_wxt,
  output logic [1:0][12:0] point_x,
  output logic [1:0][4:0]  point_pad
);

  // Measure every cluster against every unit
  logic [1:0][1:0][12:0] distance;

  for (genvar cluster = 0; cluster < 2; cluster++) begin : g_distance
    for (genvar unit = 0; unit < 2; unit++) begin : g_unit
      logic [13:0] ahead;
      logic [12:0] behind;

      assign ahead  = 14'($signed(cluster_position[cluster])) - 14'($signed(unit_position[unit]));
      assign behind = unit_position[unit] - cluster_position[cluster];
      assign distance[cluster][unit] = ahead[13] ? behind : ahead[12:0];
    end
  end

  // Weight the clusters
  logic [1:0][3:0] weight;
  logic [1:0][8:0] weight_bin;

  for (genvar cluster = 0; cluster < 2; cluster++) begin : g_weight
    assign weight[cluster]     = cluster_sum[cluster][11:8] + 4'd1;
    assign weight_bin[cluster] = 9'(weight[cluster]) * 9'(cluster_bin);
  end

  // Register the clusters of the bin
  logic                  valid_a;
  logic                  first_a;
  logic                  last_a;
  logic [1:0]            found_a;
  logic [1:0]            occupied_a;
  logic                  lower_a;
  logic [1:0][1:0][12:0] distance_a;
  logic [4:0]            bin_a;
  logic [1:0][3:0]       weight_a;
  logic [1:0][8:0]       weight_bin_a;
  logic [1:0][12:0]      position_a;
  logic [1:0][4:0]       pad_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      first_a <= 1'b0;
      last_a  <= 1'b0;
    end else begin
      valid_a <= cluster_valid;
      first_a <= cluster_valid & cluster_first;
      last_a  <= cluster_valid & cluster_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      found_a <= '0;
    else if (cluster_valid)
      found_a <= {cluster_found[1] & cluster_found[0], cluster_found[0]};
  end

  // Load the cluster data only for a found cluster
  // Nothing below is read without found_a[0], so an empty bin leaves the products and distances still.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied_a   <= '0;
      lower_a      <= 1'b0;
      distance_a   <= '0;
      bin_a        <= '0;
      weight_a     <= '0;
      weight_bin_a <= '0;
      position_a   <= '0;
      pad_a        <= '0;
    end else if (cluster_valid && cluster_found[0]) begin
      occupied_a   <= cluster_first ? 2'b00 : {unit_count[1] != '0, unit_count[0] != '0};
      lower_a      <= $signed(cluster_position[1]) < $signed(cluster_position[0]);
      distance_a   <= distance;
      bin_a        <= cluster_bin;
      weight_a     <= weight;
      weight_bin_a <= weight_bin;
      position_a   <= cluster_position;
      pad_a        <= cluster_pad;
    end
  end

  // Compare the distances
  logic [12:0] open_limit;
  logic        far_from0;
  logic        far_from1;
  logic        nearer_to1;
  logic        second_nearer_to0;
  logic        second_nearer_to1;
  logic        crossing_shorter;

  assign open_limit        = {open_distance, 8'd0};
  assign far_from0         = distance_a[0][0] > open_limit;
  assign far_from1         = distance_a[0][1] > open_limit;
  assign nearer_to1        = distance_a[0][1] < distance_a[0][0];
  assign second_nearer_to0 = distance_a[1][0] < distance_a[0][0];
  assign second_nearer_to1 = distance_a[1][1] < distance_a[0][1];
  assign crossing_shorter  = 14'(distance_a[0][1]) + 14'(distance_a[1][0])
                           < 14'(distance_a[0][0]) + 14'(distance_a[1][1]);

  // Choose the unit of a lone cluster and the pairing of two
  logic single_to1;
  logic crossed;

  always_comb begin
    case (occupied_a)
      2'b00: begin
        single_to1 = 1'b0;
        crossed    = lower_a;
      end
      2'b01: begin
        single_to1 = far_from0;
        crossed    = second_nearer_to0;
      end
      2'b10: begin
        single_to1 = !far_from1;
        crossed    = !second_nearer_to1;
      end
      default: begin
        single_to1 = nearer_to1;
        crossed    = crossing_shorter;
      end
    endcase
  end

  logic [1:0] select;
  logic [1:0] take_next;

  assign select[0]    = found_a[1] & crossed;
  assign select[1]    = found_a[1] & !crossed;
  assign take_next[0] = valid_a & found_a[0] & (found_a[1] | !single_to1);
  assign take_next[1] = valid_a & found_a[0] & (found_a[1] | single_to1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take  <= '0;
      clear <= 1'b0;
      last  <= 1'b0;
    end else begin
      take  <= take_next;
      clear <= first_a;
      last  <= last_a;
    end
  end

  // Form the remaining products of each cluster
  logic [1:0][13:0] wtt;
  logic [1:0][16:0] wx;
  logic [1:0][21:0] wxt;

  for (genvar cluster = 0; cluster < 2; cluster++) begin : g_product
    assign wtt[cluster] = 14'(weight_bin_a[cluster]) * 14'(bin_a);
    assign wx[cluster]  = 17'($signed({1'b0, weight_a[cluster]})) * 17'($signed(position_a[cluster]));
    assign wxt[cluster] = 22'($signed({1'b0, weight_bin_a[cluster]})) * 22'($signed(position_a[cluster]));
  end

  // Route the chosen cluster to each unit that takes it
  // A unit reads its point only with take, so a unit left out keeps its last point.
  for (genvar unit = 0; unit < 2; unit++) begin : g_route
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        point_w[unit]   <= '0;
        point_wt[unit]  <= '0;
        point_wtt[unit] <= '0;
        point_wx[unit]  <= '0;
        point_wxt[unit] <= '0;
        point_x[unit]   <= '0;
        point_pad[unit] <= '0;
      end else if (take_next[unit]) begin
        point_w[unit]   <= weight_a[select[unit]];
        point_wt[unit]  <= weight_bin_a[select[unit]];
        point_wtt[unit] <= wtt[select[unit]];
        point_wx[unit]  <= wx[select[unit]];
        point_wxt[unit] <= wxt[select[unit]];
        point_x[unit]   <= position_a[select[unit]];
        point_pad[unit] <= pad_a[select[unit]];
      end
    end
  end

endmodule
