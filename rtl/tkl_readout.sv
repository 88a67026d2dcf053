// Raw readout engine and output stage

module tkl_readout #(
  parameter int LANES = 12,
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        desc_valid,
  input  logic [7:0]  desc_event,
  input  logic [1:0]  desc_slot,
  output logic        take,
  input  logic        take_hit,
  output logic        unlock,
  output logic        read_start,
  output logic [1:0]  read_slot,
  input  logic        north_valid,
  input  logic        north_far,
  input  logic [63:0] north_data,
  input  logic        south_valid,
  input  logic        south_far,
  input  logic [63:0] south_data,
  output logic [3:0]  credit,
  output logic [63:0] raw_data,
  output logic        raw_valid,
  input  logic        raw_ready
);

  localparam int WORDS = (300 * LANES + 63) / 64;
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic        gated_clk;
  logic        busy;
  logic        header_pending;
  logic        lost;
  logic [7:0]  record_event;
  logic [6:0]  send_rows;
  logic [3:0]  select;
  logic        output_free;
  logic        header_go;
  logic        word_go;
  logic        record_end;
  logic [63:0] header;
  logic [63:0] head_word;
  logic [3:0]  push;
  logic [3:0]  pop;
  logic [3:0]  ready;

  // Gate the engine and the output stage
  tkl_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (desc_valid | busy | raw_valid | north_valid | south_valid | (|credit) | read_start
                  | unlock),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Take one descriptor at a time
  assign take = ~busy & desc_valid;

  // Start the slices' reads for a record whose slot still holds the event
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_start <= 1'b0;
    end else begin
      read_start <= take & take_hit;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot    <= 2'd0;
      record_event <= 8'd0;
      lost         <= 1'b0;
    end else if (take) begin
      read_slot    <= desc_slot;
      record_event <= desc_event;
      lost         <= ~take_hit;
    end
  end

  // Buffer each tile's words
  // A slice sends only against a credit, so a buffer never overflows and holds every word in
  // flight when raw_ready falls. One word a tile is enough at one word a cycle, because a credit
  // comes back as a word in four cycles, the time that the output takes to serve the other three
  // tiles. A register stage added to a chain or to the credit path needs DEPTH = 2.
  logic [3:0][DEPTH-1:0][63:0]  buffer;
  logic [3:0][POINTER_BITS-1:0] read_pointer;
  logic [3:0][COUNT_BITS-1:0]   count;

  assign push[0] = north_valid & north_far;
  assign push[1] = north_valid & ~north_far;
  assign push[2] = south_valid & ~south_far;
  assign push[3] = south_valid & south_far;

  for (genvar t = 0; t < 4; t++) begin : g_buffer

    logic [63:0]             push_data;
    logic [POINTER_BITS-1:0] write_pointer;

    assign push_data = (t < 2) ? north_data : south_data;
    assign ready[t]  = count[t] != '0;

    if (DEPTH > 1) begin : g_pointers

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          write_pointer <= '0;
        end else if (push[t]) begin
          write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
      end

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          read_pointer[t] <= '0;
        end else if (pop[t]) begin
          read_pointer[t] <= (read_pointer[t] == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer[t] + 1'b1;
        end
      end

    end else begin : g_single

      assign write_pointer   = '0;
      assign read_pointer[t] = '0;

    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          buffer[t][e] <= 64'd0;
        end else if (push[t] && write_pointer == POINTER_BITS'(e)) begin
          buffer[t][e] <= push_data;
        end
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        count[t] <= '0;
      end else if (push[t] != pop[t]) begin
        count[t] <= push[t] ? count[t] + 1'b1 : count[t] - 1'b1;
      end
    end

  end

  // Return a credit for every word that leaves
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 4'd0;
    end else begin
      credit <= pop;
    end
  end

  // Hold the record state
  assign output_free = ~raw_valid | raw_ready;
  assign header_go   = busy & header_pending & output_free;
  assign word_go     = busy & ~header_pending & output_free & ((ready & select) != 4'd0);
  assign pop         = select & {4{word_go}};
  assign record_end  = (header_go & lost) | (word_go & select[3] & (send_rows == 7'd1));
  assign header      = {record_event, lost, 7'd0, lost ? 8'd0 : 8'(WORDS), 40'd0};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      header_pending <= 1'b0;
    end else if (take) begin
      busy           <= 1'b1;
      header_pending <= 1'b1;
    end else begin
      if (header_go) begin
        header_pending <= 1'b0;
      end
      if (record_end) begin
        busy <= 1'b0;
      end
    end
  end

  // Release the slot once the record's last word has left
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      unlock <= 1'b0;
    end else begin
      unlock <= record_end;
    end
  end

  // Walk the tiles of each row
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 4'b0001;
    end else if (word_go) begin
      select <= {select[2:0], select[3]};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_rows <= 7'd0;
    end else if (take) begin
      send_rows <= 7'(WORDS);
    end else if (word_go & select[3]) begin
      send_rows <= send_rows - 7'd1;
    end
  end

  // Pick the head of the selected tile's buffer
  always_comb begin
    head_word = '0;
    for (int t = 0; t < 4; t++) begin
      if (select[t]) begin
        head_word = head_word | buffer[t][read_pointer[t]];
      end
    end
  end

  // Load the output register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_data <= 64'd0;
    end else if (header_go | word_go) begin
      raw_data <= header_go ? header : head_word;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else if (output_free) begin
      raw_valid <= header_go | word_go;
    end
  end

endmodule
