// Four-word position sort of a tile pair

module tkl_sort4 #(
  parameter int LANES      = 16,
  parameter int FIRST_TILE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   tile_done,
  input  logic [127:0] tile_data,
  input  logic [3:0]   tile_valid,
  output logic         stream_start,
  output logic [2:0]   stream_count,
  output logic [31:0]  stream_word
);

  logic [3:0][31:0] word;
  logic [3:0][6:0]  high;
  logic [3:0]       flag;
  logic             loaded;
  logic [1:0]       shifts;
  logic             gated_clk;

  // Gate the sort from the tiles' done pulses
  // tile_done comes from a tile's output register in the cycle that it must be captured, so
  // this enable crosses the level.
  tkl_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      ((|tile_done) | loaded | stream_start | (shifts != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Capture each tile with the upper bits of its global position
  // The lower seven bits of g are offset bits 14:8 of the word, because
  // 128 * LANES * tile has none there.
  always_ff @(posedge gated_clk or negedge rst_n) begin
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

  always_ff @(posedge gated_clk or negedge rst_n) begin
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

  always_comb begin
    placed_word = '0;
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        if (rank[j] == 2'(r)) begin
          placed_word[r] = placed_word[r] | word[j];
        end
      end
    end
  end

  // Stream the sorted words, one a cycle from the lowest
  // Empty words sort last, so the count tells the merge where the half ends.
  logic [3:0][31:0] sorted;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted       <= '0;
      stream_count <= '0;
    end else if (loaded) begin
      sorted       <= placed_word;
      stream_count <= 3'(flag[0]) + 3'(flag[1]) + 3'(flag[2]) + 3'(flag[3]);
    end else if (shifts != 2'd0 || stream_start) begin
      sorted       <= {32'd0, sorted[3:1]};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_start <= 1'b0;
      shifts       <= 2'd0;
    end else begin
      stream_start <= loaded;
      if (stream_start) begin
        shifts <= 2'd2;
      end else if (shifts != 2'd0) begin
        shifts <= shifts - 2'd1;
      end
    end
  end

  assign stream_word = sorted[0];

endmodule
