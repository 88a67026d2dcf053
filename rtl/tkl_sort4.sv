// Four-word position sort

module tkl_sort4 #(
  parameter int LANES      = 16,
  parameter int FIRST_TILE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   tile_done,
  input  logic [127:0] tile_data,
  input  logic [3:0]   tile_valid,
  output logic         sorted_valid,
  output logic [127:0] sorted_data,
  output logic [27:0]  sorted_high,
  output logic [3:0]   sorted_flags
);

  logic [3:0][31:0] word;
  logic [3:0][6:0]  high;
  logic [3:0]       flag;
  logic             loaded;

  // Capture each tile with the upper bits of its global position
  // The lower seven bits of g are offset bits 14:8 of the word, because
  // 128 * LANES * tile has none there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      high <= '0;
      flag <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (tile_done[t]) begin
          for (int u = 0; u < 2; u++) begin
            word[2*t+u] <= tile_data[64*t+32*u +: 32];
            high[2*t+u] <= {1'b0, ~tile_data[64*t+32*u+20], tile_data[64*t+32*u+15 +: 5]}
                           + 7'(LANES * (FIRST_TILE + t));
            flag[2*t+u] <= tile_valid[2*t+u];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= |tile_done;
    end
  end

  // Form keys with empty words last
  logic [3:0][14:0] key;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      key[i] = {~flag[i], high[i], word[i][14:8]};
    end
  end

  // Rank each word, the lower input first on a tie
  logic [3:0][3:0] precedes;
  logic [3:0][1:0] rank;

  always_comb begin
    precedes = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        precedes[i][j] = key[i] <= key[j];
        precedes[j][i] = ~precedes[i][j];
      end
    end
    for (int j = 0; j < 4; j++) begin
      rank[j] = 2'(precedes[0][j]) + 2'(precedes[1][j]) + 2'(precedes[2][j]) + 2'(precedes[3][j]);
    end
  end

  // Place each word at its rank
  logic [3:0][31:0] placed_word;
  logic [3:0][6:0]  placed_high;
  logic [3:0]       placed_flag;

  always_comb begin
    placed_word = '0;
    placed_high = '0;
    placed_flag = '0;
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        if (rank[j] == 2'(r)) begin
          placed_word[r] = placed_word[r] | word[j];
          placed_high[r] = placed_high[r] | high[j];
          placed_flag[r] = placed_flag[r] | flag[j];
        end
      end
    end
  end

  // Register the sorted words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_data  <= '0;
      sorted_high  <= '0;
      sorted_flags <= '0;
    end else if (loaded) begin
      sorted_data  <= placed_word;
      sorted_high  <= placed_high;
      sorted_flags <= placed_flag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_valid <= 1'b0;
    end else begin
      sorted_valid <= loaded;
    end
  end

endmodule
