// Merge of the two sorted half streams

module tkl_merge_final #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        north_start,
  input  logic [2:0]  north_count,
  input  logic [31:0] north_word,
  input  logic        south_start,
  input  logic [2:0]  south_count,
  input  logic [31:0] south_word,
  output logic        merge_valid,
  output logic [3:0]  merge_count,
  output logic [31:0] merge_word,
  input  logic        merge_take
);

  logic             gated_clk;
  logic             start;
  logic             receiving;
  logic [1:0]       fill;
  logic             first;
  logic             word_valid;
  logic [3:0][31:0] north_buffer;
  logic [3:0][31:0] south_buffer;
  logic [2:0]       north_total;
  logic [2:0]       south_total;
  logic [2:0]       north_taken;
  logic [2:0]       south_taken;
  logic             north_left;
  logic             south_left;

  assign start      = north_start | south_start;
  assign north_left = north_taken != north_total;
  assign south_left = south_taken != south_total;

  // Gate the merge from the halves' start pulses
  tkl_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start | receiving | first | merge_valid | word_valid | north_left | south_left),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Buffer the four words of each half as they arrive
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      fill      <= 2'd0;
    end else if (start) begin
      receiving <= 1'b1;
      fill      <= 2'd1;
    end else if (receiving) begin
      receiving <= fill != 2'd3;
      fill      <= fill + 2'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_entry
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        north_buffer[k] <= '0;
        south_buffer[k] <= '0;
      end else if ((start && k == 0) || (receiving && fill == 2'(k))) begin
        north_buffer[k] <= north_word;
        south_buffer[k] <= south_word;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      north_total <= '0;
      south_total <= '0;
      merge_count <= '0;
    end else if (start) begin
      north_total <= north_count;
      south_total <= south_count;
      merge_count <= 4'(north_count) + 4'(south_count);
    end
  end

  // Announce the frame once its first word is placed
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      first       <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      first       <= start;
      merge_valid <= first;
    end
  end

  // Form the keys of the two heads
  // The upper bits of the global position come back from the word's tile and offset fields,
  // as in the sorts, so the streams carry the words alone.
  logic [31:0] north_head;
  logic [31:0] south_head;
  logic [13:0] north_key;
  logic [13:0] south_key;
  logic        pick_north;
  logic        load;

  assign north_head = north_buffer[north_taken[1:0]];
  assign south_head = south_buffer[south_taken[1:0]];
  assign north_key  = {7'({1'b0, ~north_head[20], north_head[19:15]} + 7'(LANES) * 7'(north_head[28:27])),
                       north_head[14:8]};
  assign south_key  = {7'({1'b0, ~south_head[20], south_head[19:15]} + 7'(LANES) * 7'(south_head[28:27])),
                       south_head[14:8]};

  // Take the lower head, the north on a tie
  assign pick_north = north_left & (~south_left | (north_key <= south_key));
  assign load       = ~start & (north_left | south_left) & (~word_valid | merge_take);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      north_taken <= '0;
      south_taken <= '0;
    end else if (start) begin
      north_taken <= '0;
      south_taken <= '0;
    end else if (load) begin
      north_taken <= north_taken + 3'(pick_north);
      south_taken <= south_taken + 3'(!pick_north);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_word <= '0;
    end else if (load) begin
      merge_word <= pick_north ? north_head : south_head;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (start) begin
      word_valid <= 1'b0;
    end else if (load | merge_take) begin
      word_valid <= load;
    end
  end

endmodule
