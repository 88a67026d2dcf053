// Tracklet words

module tkl_tracklet_out #(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          tile_index,
  input  logic [4:0]          step,
  input  logic [5:0]          electron_threshold,
  input  logic [3:0]          class_shift,
  input  logic [LANES*4-1:0]  late_count,
  input  logic [LANES*15-1:0] charge,
  input  logic [1:0][4:0]     pad,
  input  logic [1:0]          valid,
  input  logic [1:0]          saturated,
  input  logic [1:0][7:0]     slope,
  input  logic [1:0][12:0]    offset,
  output logic [63:0]         tile_trk_data,
  output logic [1:0]          tile_trk_valid,
  output logic                tile_done
);

  localparam logic [4:0] PUBLISH = 5'd17;

  // Copy late counts and charges in step 1
  // The next event's bin 0 clears the lanes from step 4 on, so the picks below read this copy.
  logic [LANES*4-1:0]  late_copy;
  logic [LANES*15-1:0] charge_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_copy   <= '0;
      charge_copy <= '0;
    end else if (step == 5'd1) begin
      late_copy   <= late_count;
      charge_copy <= charge;
    end
  end

  // Visit the pads left of, at and right of each last pad in steps 2 to 7
  logic       gather;
  logic [5:0] lane;

  always_comb begin
    gather = 1'b1;
    case (step)
      5'd2:    lane = {1'b0, pad[0]} - 6'd1;
      5'd3:    lane = {1'b0, pad[0]};
      5'd4:    lane = {1'b0, pad[0]} + 6'd1;
      5'd5:    lane = {1'b0, pad[1]} - 6'd1;
      5'd6:    lane = {1'b0, pad[1]};
      5'd7:    lane = {1'b0, pad[1]} + 6'd1;
      default: begin
        gather = 1'b0;
        lane   = '0;
      end
    endcase
  end

  // Pick the lane, nothing beyond the tile's own pads
  logic [3:0]  late_next;
  logic [14:0] charge_next;
  logic [3:0]  late_picked;
  logic [14:0] charge_picked;

  always_comb begin
    late_next   = '0;
    charge_next = '0;
    for (int index = 0; index < LANES; index++) begin
      if (lane == 6'(index)) begin
        late_next   = late_next | late_copy[4*index +: 4];
        charge_next = charge_next | charge_copy[15*index +: 15];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_picked   <= '0;
      charge_picked <= '0;
    end else if (gather) begin
      late_picked   <= late_next;
      charge_picked <= charge_next;
    end
  end

  // Add the picked pads in steps 3 to 8
  logic             add;
  logic             unit;
  logic             restart;
  logic [1:0][5:0]  late_sum;
  logic [1:0][16:0] charge_sum;
  logic [5:0]       late_base;
  logic [16:0]      charge_base;

  assign add     = step >= 5'd3 && step <= 5'd8;
  assign unit    = step >= 5'd6;
  assign restart = step == 5'd3 || step == 5'd6;

  assign late_base   = restart ? '0 : late_sum[unit];
  assign charge_base = restart ? '0 : charge_sum[unit];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_sum   <= '0;
      charge_sum <= '0;
    end else if (add) begin
      late_sum[unit]   <= late_base + 6'(late_picked);
      charge_sum[unit] <= charge_base + 17'(charge_picked);
    end
  end

  // Form each word, all zero without a tracklet
  logic [1:0][31:0] word;

  for (genvar index = 0; index < 2; index++) begin : g_word
    logic        electron;
    logic [16:0] charge_shifted;
    logic [1:0]  charge_class;

    assign electron       = late_sum[index] >= electron_threshold;
    assign charge_shifted = charge_sum[index] >> class_shift;
    assign charge_class   = (charge_shifted[16:2] != '0) ? 2'd3 : charge_shifted[1:0];

    assign word[index] = valid[index] ? {1'b0, charge_class, tile_index, 1'(index), saturated[index], electron,
                                         3'b000, offset[index], slope[index]}
                                      : 32'd0;
  end

  // Register the tile outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_trk_data  <= '0;
      tile_trk_valid <= '0;
    end else if (step == PUBLISH) begin
      tile_trk_data  <= word;
      tile_trk_valid <= valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= step == PUBLISH;
    end
  end

endmodule
