// Raw slot control

module tkl_raw_slots (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       smp_start,
  input  logic [7:0] next_event,
  input  logic       take,
  input  logic [1:0] take_slot,
  input  logic [7:0] take_event,
  output logic       take_hit,
  input  logic       unlock,
  output logic [1:0] raw_slot,
  output logic       done_raw_lost
);

  logic [7:0] tag_event [3];
  logic [2:0] tag_valid;
  logic       locked;
  logic [1:0] locked_slot;
  logic [1:0] new_slot;
  logic       keep;
  logic [7:0] slot_event;
  logic       slot_valid;
  logic       gated_clk;

  // Gate the slot control at starts, takes and unlocks
  tkl_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (smp_start | take | unlock),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Choose the slot of a starting event
  assign new_slot = (raw_slot == 2'd2) ? 2'd0 : raw_slot + 2'd1;
  assign keep     = ~(locked & (locked_slot == new_slot));

  // Advance the slot at each start
  // The slot resets to 2 so that the first event after a reset takes slot 0.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_slot      <= 2'd2;
      done_raw_lost <= 1'b0;
    end else if (smp_start) begin
      raw_slot      <= new_slot;
      done_raw_lost <= ~keep;
    end
  end

  // Tag the slot with the kept event
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 3; slot++) begin
        tag_event[slot] <= 8'd0;
        tag_valid[slot] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (smp_start & keep & (new_slot == 2'(slot))) begin
          tag_event[slot] <= next_event;
          tag_valid[slot] <= 1'b1;
        end
      end
    end
  end

  // Check the tag of a taken descriptor
  // A start in the same cycle goes first, so its slot no longer holds the older event.
  always_comb begin
    slot_event = tag_event[0];
    slot_valid = tag_valid[0];
    if (take_slot == 2'd1) begin
      slot_event = tag_event[1];
      slot_valid = tag_valid[1];
    end else if (take_slot == 2'd2) begin
      slot_event = tag_event[2];
      slot_valid = tag_valid[2];
    end
  end

  assign take_hit = slot_valid & (slot_event == take_event) & ~(smp_start & keep & (new_slot == take_slot));

  // Lock the slot during a record
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked      <= 1'b0;
      locked_slot <= 2'd0;
    end else if (take & take_hit) begin
      locked      <= 1'b1;
      locked_slot <= take_slot;
    end else if (unlock) begin
      locked      <= 1'b0;
    end
  end

endmodule
