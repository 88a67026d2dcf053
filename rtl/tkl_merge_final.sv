// Final merge of two sorted halves

module tkl_merge_final (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         north_valid,
  input  logic [127:0] north_data,
  input  logic [27:0]  north_high,
  input  logic [3:0]   north_flags,
  input  logic         south_valid,
  input  logic [127:0] south_data,
  input  logic [27:0]  south_high,
  input  logic [3:0]   south_flags,
  output logic         merge_valid,
  output logic [255:0] merge_data,
  output logic [3:0]   merge_count
);

  logic loaded;

  assign loaded = north_valid | south_valid;

  // Form keys with empty words last
  logic [3:0][14:0] north_key;
  logic [3:0][14:0] south_key;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      north_key[i] = {~north_flags[i], north_high[7*i +: 7], north_data[32*i+8 +: 7]};
      south_key[i] = {~south_flags[i], south_high[7*i +: 7], south_data[32*i+8 +: 7]};
    end
  end

  // Compare every pair, the north half first on a tie
  logic [3:0][3:0] north_first;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        north_first[i][j] = north_key[i] <= south_key[j];
      end
    end
  end

  // Find the place of every word
  logic [3:0][2:0] north_place;
  logic [3:0][2:0] south_place;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      north_place[i] = 3'(i);
      south_place[i] = 3'(i);
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        north_place[i] = north_place[i] + 3'(!north_first[i][j]);
        south_place[j] = south_place[j] + 3'(north_first[i][j]);
      end
    end
  end

  // Place the words
  logic [7:0][31:0] placed;

  always_comb begin
    placed = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 4; i++) begin
        if (north_place[i] == 3'(k)) begin
          placed[k] = placed[k] | north_data[32*i +: 32];
        end
        if (south_place[i] == 3'(k)) begin
          placed[k] = placed[k] | south_data[32*i +: 32];
        end
      end
    end
  end

  // Count the tracklets
  logic [3:0] count;

  always_comb begin
    count = '0;
    for (int i = 0; i < 4; i++) begin
      count = count + 4'(north_flags[i]) + 4'(south_flags[i]);
    end
  end

  // Register the merged event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_data  <= '0;
      merge_count <= '0;
    end else if (loaded) begin
      merge_data  <= placed;
      merge_count <= count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= loaded;
    end
  end

endmodule
