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

  // Register the places and the count
  // The halves arrive over long wires from the tiles' rows, so the comparison gets a cycle of its
  // own and the words are placed in the next. The halves' registers hold until the next event.
  logic [3:0][2:0] north_slot;
  logic [3:0][2:0] south_slot;
  logic [3:0]      count;
  logic            placing;

  always_comb begin
    count = '0;
    for (int i = 0; i < 4; i++) begin
      count = count + 4'(north_flags[i]) + 4'(south_flags[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_slot  <= '0;
      south_slot  <= '0;
      merge_count <= '0;
    end else if (loaded) begin
      north_slot  <= north_place;
      south_slot  <= south_place;
      merge_count <= count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placing <= 1'b0;
    end else begin
      placing <= loaded;
    end
  end

  // Place the words
  logic [7:0][31:0] placed;

  always_comb begin
    placed = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 4; i++) begin
        if (north_slot[i] == 3'(k)) begin
          placed[k] = placed[k] | north_data[32*i +: 32];
        end
        if (south_slot[i] == 3'(k)) begin
          placed[k] = placed[k] | south_data[32*i +: 32];
        end
      end
    end
  end

  // Register the merged event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_data <= '0;
    end else if (placing) begin
      merge_data <= placed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= placing;
    end
  end

endmodule
