// West edge control

module tkl_west (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       adc_strobe,
  input  logic       adc_start,
  output logic       accept,
  output logic       smp_strobe,
  output logic       smp_start,
  output logic       event_done,
  output logic [7:0] done_event,
  output logic       done_west_error,
  output logic       west_error,
  output logic [7:0] next_event
);

  logic       window_open;
  logic [4:0] bin;
  logic [3:0] holdoff;
  logic       spacing_ok;
  logic       candidate;
  logic       error;
  logic       last_bin;
  logic       opening;
  logic       gated_clk;

  // Validate the strobe
  assign spacing_ok = (holdoff == 4'd0);
  assign candidate  = adc_strobe & (adc_start ^ window_open);
  assign accept     = candidate & spacing_ok;
  assign error      = adc_strobe & ((adc_start & window_open) | (candidate & ~spacing_ok));
  assign last_bin   = (bin == 5'd28);
  assign opening    = accept & adc_start;

  // Gate the west control from the strobe port
  tkl_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (adc_strobe | smp_strobe | smp_start | event_done | west_error | ~spacing_ok),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Register the tile strobes and pulses
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_strobe <= 1'b0;
      smp_start  <= 1'b0;
      event_done <= 1'b0;
      west_error <= 1'b0;
    end else begin
      smp_strobe <= accept;
      smp_start  <= opening;
      event_done <= accept & ~adc_start & last_bin;
      west_error <= error;
    end
  end

  // Count the strobe spacing
  // A holdoff of 12 lets the next strobe in exactly 13 cycles after this one.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 4'd0;
    end else if (accept) begin
      holdoff <= 4'd12;
    end else if (!spacing_ok) begin
      holdoff <= holdoff - 4'd1;
    end
  end

  // Track the window and bin
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      bin         <= 5'd0;
    end else if (accept) begin
      window_open <= adc_start | ~last_bin;
      bin         <= adc_start ? 5'd0 : bin + 5'd1;
    end
  end

  // Number the events a cycle after the start
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_event <= 8'd0;
      next_event <= 8'd0;
    end else if (smp_start) begin
      done_event <= next_event;
      next_event <= next_event + 8'd1;
    end
  end

  // Flag errors inside the window
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_west_error <= 1'b0;
    end else if (opening) begin
      done_west_error <= 1'b0;
    end else if (error & window_open) begin
      done_west_error <= 1'b1;
    end
  end

endmodule
