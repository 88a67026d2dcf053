// Tracklet frame queue

module tkl_trk_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         event_done,
  input  logic [7:0]   done_event,
  input  logic         done_west_error,
  input  logic         done_raw_lost,
  input  logic         merge_valid,
  input  logic [3:0]   merge_count,
  input  logic [31:0]  merge_word,
  output logic         merge_take,
  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [31:0]  sram_write_data,
  input  logic [31:0]  sram_read_data,
  output logic         lost_event,
  output logic [31:0]  trk_data,
  output logic         trk_valid,
  input  logic         trk_ready
);

  logic gated_clk;

  // Hold the event record from the west edge
  logic [7:0] event_number;
  logic       west_error;
  logic       raw_lost;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_number <= '0;
      west_error   <= 1'b0;
      raw_lost     <= 1'b0;
    end else if (event_done) begin
      event_number <= done_event;
      west_error   <= done_west_error;
      raw_lost     <= done_raw_lost;
    end
  end

  // Admit the frame against the words waiting
  logic [8:0] waiting;
  logic [8:0] needed;
  logic       fits;
  logic       room;

  assign needed = waiting + 9'(merge_count) + 9'd1;
  assign fits   = needed <= 9'd256;
  assign room   = waiting < 9'd256;

  // Step through the frame, tracklets then trailer
  logic       frame_active;
  logic [3:0] frame_index;
  logic [3:0] frame_last;
  logic       tracklets_lost;
  logic [7:0] lost_count;
  logic       direct;
  logic       out_take;
  logic       place_direct;
  logic       place_write;
  logic       placed;
  logic       trailer_placed;
  logic       trailer_next;

  assign out_take       = !trk_valid || trk_ready;
  assign place_direct   = frame_active && direct && out_take;
  assign place_write    = frame_active && !direct;
  assign placed         = place_direct || place_write;
  assign trailer_placed = placed && trailer_next;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_last     <= '0;
      tracklets_lost <= 1'b0;
    end else if (merge_valid) begin
      frame_last     <= fits ? merge_count : 4'd0;
      tracklets_lost <= !fits;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_index <= '0;
    end else if (merge_valid) begin
      frame_index <= '0;
    end else if (placed) begin
      frame_index <= frame_index + 4'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else if (merge_valid) begin
      frame_active <= room;
    end else if (trailer_placed) begin
      frame_active <= 1'b0;
    end
  end

  // Count events lost since the last stored trailer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else if (merge_valid && !room) begin
      if (lost_count != 8'd255) begin
        lost_count <= lost_count + 8'd1;
      end
    end else if (trailer_placed) begin
      lost_count <= '0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_event <= 1'b0;
    end else begin
      lost_event <= merge_valid && !room;
    end
  end

  // Select the frame word
  // The merge offers the next tracklet in position order and moves on when it is placed.
  logic [31:0] trailer;
  logic [31:0] frame_word;

  assign trailer = {1'b1, event_number, merge_count, tracklets_lost, raw_lost, west_error,
                    lost_count, 8'h00};

  assign trailer_next = frame_index == frame_last;
  assign frame_word   = trailer_next ? trailer : merge_word;
  assign merge_take   = placed & ~trailer_next;

  // Track the words in the SRAM and behind it
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic        sram_pending;
  logic        buffer_valid;
  logic [31:0] buffer_data;
  logic        path_empty;
  logic        read_now;
  logic        capture;
  logic        buffer_to_out;

  assign path_empty    = (stored == 9'd0) && !sram_pending && !buffer_valid;
  assign buffer_to_out = buffer_valid && out_take;
  assign capture       = sram_pending && (!buffer_valid || buffer_to_out);

  // Read only while a place behind the SRAM is sure to be free
  // The decision uses registered state alone, so trk_ready never reaches
  // the macro pins.
  assign read_now = !place_write && (stored != 9'd0) && !(sram_pending && buffer_valid && trk_valid);

  assign sram_enable     = place_write || read_now;
  assign sram_write      = place_write;
  assign sram_address    = place_write ? write_pointer : read_pointer;
  assign sram_write_data = frame_word;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (place_write) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read_now) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (place_write) begin
      stored <= stored + 9'd1;
    end else if (read_now) begin
      stored <= stored - 9'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_pending <= 1'b0;
    end else begin
      sram_pending <= read_now || (sram_pending && !capture);
    end
  end

  // Take read data straight into the buffer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_data <= '0;
    end else if (capture) begin
      buffer_data <= sram_read_data;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= capture || (buffer_valid && !buffer_to_out);
    end
  end

  // Bypass the SRAM until a word stalls
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      direct <= 1'b1;
    end else if (direct) begin
      direct <= !(frame_active && !out_take);
    end else begin
      direct <= path_empty && !frame_active;
    end
  end

  // Count the words waiting, the one on trk_data included
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else if (placed != (trk_valid && trk_ready)) begin
      waiting <= placed ? waiting + 9'd1 : waiting - 9'd1;
    end
  end

  // Drive the output register
  logic load_out;

  assign load_out = buffer_to_out || place_direct;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_data <= '0;
    end else if (load_out) begin
      trk_data <= buffer_to_out ? buffer_data : frame_word;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
    end else begin
      trk_valid <= load_out || (trk_valid && !trk_ready);
    end
  end

  // Gate the queue while a frame or a stored word is on its way
  tkl_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (event_done | merge_valid | frame_active | lost_event | trk_valid | (stored != 9'd0)
                  | sram_pending | buffer_valid | ~direct),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
