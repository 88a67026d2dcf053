// Position unit

module tkl_position #(
  parameter int LANES = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [9:3]              stage,
  input  logic [11:0]             cluster_threshold,
  input  logic [(LANES+2)*10-1:0] value,
  input  logic [LANES-1:0]        active,
  output logic                    cluster0_found,
  output logic [4:0]              cluster0_pad,
  output logic [12:0]             cluster0_position,
  output logic [11:0]             cluster0_sum,
  output logic                    cluster1_found,
  output logic [4:0]              cluster1_pad,
  output logic [12:0]             cluster1_position,
  output logic [11:0]             cluster1_sum
);

  // Local maxima are never adjacent, so each pair of pads offers at most one candidate.
  localparam int PAIRS  = (LANES + 1) / 2;
  localparam int LEVELS = PAIRS > 8 ? 4 : 3;
  localparam int LEAVES = 1 << LEVELS;

  typedef struct packed {
    logic        found;
    logic [11:0] sum;
    logic [10:0] difference;
    logic [4:0]  pad;
  } candidate_t;

  typedef struct packed {
    candidate_t first;
    candidate_t second;
  } ranking_t;

  // Rank by sum, the lower pad winning ties
  function automatic logic beats(logic left_found, logic [11:0] left_sum, logic right_found, logic [11:0] right_sum);
    return left_found && (!right_found || left_sum >= right_sum);
  endfunction

  // Merge two rankings, every pad on the left being lower
  function automatic ranking_t merge(ranking_t left, ranking_t right);
    ranking_t result;
    if (beats(left.first.found, left.first.sum, right.first.found, right.first.sum)) begin
      result.first  = left.first;
      result.second = beats(left.second.found, left.second.sum, right.first.found, right.first.sum) ? left.second : right.first;
    end else begin
      result.first  = right.first;
      result.second = beats(left.first.found, left.first.sum, right.second.found, right.second.sum) ? left.first : right.second;
    end
    return result;
  endfunction

  logic [9:0]  lane_value [LANES+2];
  logic        local_max [LANES];
  logic [11:0] pad_sum [LANES];
  logic [10:0] pad_difference [LANES];

  // Find local maxima, sums and differences
  for (genvar k = 0; k < LANES + 2; k++) begin : g_unpack
    assign lane_value[k] = value[10*k +: 10];
  end

  for (genvar i = 0; i < LANES; i++) begin : g_pad
    assign local_max[i]      = lane_value[i+1] != 10'd0 && lane_value[i+1] > lane_value[i] && lane_value[i+1] >= lane_value[i+2];
    assign pad_sum[i]        = {2'b00, lane_value[i]} + {2'b00, lane_value[i+1]} + {2'b00, lane_value[i+2]};
    assign pad_difference[i] = {1'b0, lane_value[i+2]} - {1'b0, lane_value[i]};
  end

  logic        leaf_found [PAIRS];
  logic [11:0] leaf_sum [PAIRS];
  logic [10:0] leaf_difference [PAIRS];
  logic        leaf_odd [PAIRS];

  // Register one candidate a pair with its cluster test
  // A pair with both pads at rest holds no local maximum, so it reloads only when one of its own lanes is open.
  for (genvar k = 0; k < PAIRS; k++) begin : g_leaf
    localparam int EVEN = 2 * k;
    localparam int ODD  = 2 * k + 1 < LANES ? 2 * k + 1 : 2 * k;

    logic        pick_odd;
    logic        load;
    logic [11:0] sum;

    assign pick_odd = !local_max[EVEN];
    assign sum      = pick_odd ? pad_sum[ODD] : pad_sum[EVEN];
    assign load     = stage[3] && (active[EVEN] || active[ODD]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        leaf_found[k]      <= 1'b0;
        leaf_sum[k]        <= '0;
        leaf_difference[k] <= '0;
        leaf_odd[k]        <= 1'b0;
      end else if (load) begin
        leaf_found[k]      <= (local_max[EVEN] || local_max[ODD]) && sum >= cluster_threshold;
        leaf_sum[k]        <= sum;
        leaf_difference[k] <= pick_odd ? pad_difference[ODD] : pad_difference[EVEN];
        leaf_odd[k]        <= pick_odd && ODD != EVEN;
      end
    end
  end

  ranking_t leaf [LEAVES];
  ranking_t lower [LEAVES/2];
  ranking_t held [LEAVES/4];
  ranking_t root;

  // Fill the leaves
  for (genvar k = 0; k < LEAVES; k++) begin : g_leaves
    if (k < PAIRS) begin : g_used
      assign leaf[k].first.found      = leaf_found[k];
      assign leaf[k].first.sum        = leaf_sum[k];
      assign leaf[k].first.difference = leaf_difference[k];
      assign leaf[k].first.pad        = 5'(2 * k) + {4'b0000, leaf_odd[k]};
      assign leaf[k].second           = '0;
    end else begin : g_empty
      assign leaf[k] = '0;
    end
  end

  // Merge two levels and register them
  for (genvar n = 0; n < LEAVES / 2; n++) begin : g_lower
    assign lower[n] = merge(leaf[2*n], leaf[2*n+1]);
  end

  for (genvar n = 0; n < LEAVES / 4; n++) begin : g_held
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        held[n] <= '0;
      else if (stage[4])
        held[n] <= merge(lower[2*n], lower[2*n+1]);
    end
  end

  // Merge the upper levels
  if (LEVELS == 3) begin : g_upper3
    assign root = merge(held[0], held[1]);
  end else begin : g_upper4
    ranking_t upper [2];

    assign upper[0] = merge(held[0], held[1]);
    assign upper[1] = merge(held[2], held[3]);
    assign root     = merge(upper[0], upper[1]);
  end

  candidate_t  best [2];
  logic        chosen_found [2];
  logic [11:0] chosen_sum [2];
  logic [9:0]  chosen_magnitude [2];
  logic        chosen_negative [2];
  logic [4:0]  chosen_pad [2];
  logic [12:0] chosen_position [2];

  assign best[0] = root.first;
  assign best[1] = root.second;

  // Keep the two largest clusters and divide
  for (genvar c = 0; c < 2; c++) begin : g_cluster
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        chosen_found[c] <= 1'b0;
      else if (stage[5])
        chosen_found[c] <= best[c].found;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chosen_sum[c]       <= '0;
        chosen_magnitude[c] <= '0;
        chosen_negative[c]  <= 1'b0;
        chosen_pad[c]       <= '0;
      end else if (stage[5] && best[c].found) begin
        chosen_sum[c]       <= best[c].sum;
        chosen_magnitude[c] <= best[c].difference[10] ? 10'(-best[c].difference) : best[c].difference[9:0];
        chosen_negative[c]  <= best[c].difference[10];
        chosen_pad[c]       <= best[c].pad;
      end
    end

    tkl_position_divider u_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .start    (stage[6] && chosen_found[c]),
      .step     ((stage[7] || stage[8]) && chosen_found[c]),
      .finish   (stage[9] && chosen_found[c]),
      .dividend (chosen_magnitude[c]),
      .divisor  (chosen_sum[c]),
      .negative (chosen_negative[c]),
      .pad      (chosen_pad[c]),
      .position (chosen_position[c])
    );
  end

  assign cluster0_found    = chosen_found[0];
  assign cluster0_pad      = chosen_pad[0];
  assign cluster0_position = chosen_position[0];
  assign cluster0_sum      = chosen_sum[0];
  assign cluster1_found    = chosen_found[1];
  assign cluster1_pad      = chosen_pad[1];
  assign cluster1_position = chosen_position[1];
  assign cluster1_sum      = chosen_sum[1];

endmodule
