// Tile configuration registers

module tkl_tile_config #(
  parameter int LANES = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              tile_index,
  input  logic                    cfg_write,
  input  logic                    cfg_read,
  /* verilator lint_off UNUSEDSIGNAL */
  // Byte lanes 1:0 and data bits above the widest field are not decoded
  input  logic [11:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             cfg_rdata,
  output logic [(LANES+2)*11-1:0] pedestal,
  output logic [9:0]              hit_threshold,
  output logic [11:0]             cluster_threshold,
  output logic [3:0]              peak_spacing,
  output logic [4:0]              late_bin,
  output logic [4:0]              min_points,
  output logic [4:0]              open_distance,
  output logic [5:0]              electron_threshold,
  output logic [3:0]              class_shift
);

  localparam logic [9:0] HIT_WORD      = 10'h001;
  localparam logic [9:0] CLUSTER_WORD  = 10'h002;
  localparam logic [9:0] PEAK_WORD     = 10'h003;
  localparam logic [9:0] FIT_WORD      = 10'h004;
  localparam logic [9:0] PID_WORD      = 10'h005;
  localparam logic [9:0] PEDESTAL_WORD = 10'h040;
  localparam logic [9:0] PEDESTAL_END  = 10'(64 + 4 * LANES);

  logic [9:0]  word;
  logic        pedestal_access;
  logic [7:0]  pad;
  logic [7:0]  lane;
  logic [12:0] read_value;
  logic [12:0] read_data;

  assign word = cfg_addr[11:2];

  // Map a pedestal address to a lane of this tile
  assign pedestal_access = word >= PEDESTAL_WORD && word < PEDESTAL_END;
  assign pad             = 8'(word - PEDESTAL_WORD);
  assign lane            = pad + 8'd1 - 8'(tile_index) * 8'(LANES);

  // Write pedestals of own pads and neighbor copies
  for (genvar k = 0; k < LANES + 2; k++) begin : g_pedestal
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        pedestal[11*k +: 11] <= '0;
      else if (cfg_write && pedestal_access && lane == 8'(k))
        pedestal[11*k +: 11] <= cfg_wdata[10:0];
    end
  end

  // Write global fields in every tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hit_threshold <= 10'd16;
    else if (cfg_write && word == HIT_WORD)
      hit_threshold <= cfg_wdata[9:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cluster_threshold <= 12'd64;
    else if (cfg_write && word == CLUSTER_WORD)
      cluster_threshold <= cfg_wdata[11:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_spacing <= 4'd2;
      late_bin     <= 5'd20;
    end else if (cfg_write && word == PEAK_WORD) begin
      peak_spacing <= cfg_wdata[3:0];
      late_bin     <= cfg_wdata[12:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min_points    <= 5'd4;
      open_distance <= 5'd3;
    end else if (cfg_write && word == FIT_WORD) begin
      min_points    <= cfg_wdata[4:0];
      open_distance <= cfg_wdata[12:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      electron_threshold <= 6'd3;
      class_shift        <= 4'd12;
    end else if (cfg_write && word == PID_WORD) begin
      electron_threshold <= cfg_wdata[5:0];
      class_shift        <= cfg_wdata[11:8];
    end
  end

  // Register the read address
  // The decode and the pedestal mux take a cycle of their own, so read data come two cycles after cfg_read.
  logic [9:0] read_word;
  logic [7:0] read_lane;
  logic       read_pedestal;
  logic       read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word     <= '0;
      read_lane     <= '0;
      read_pedestal <= 1'b0;
    end else if (cfg_read) begin
      read_word     <= word;
      read_lane     <= lane;
      read_pedestal <= pedestal_access;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= cfg_read;
  end

  // Select read data
  // Only the owner answers a pedestal and only tile 0 a global field, because the top ORs the tiles.
  always_comb begin
    read_value = '0;
    if (read_pedestal) begin
      for (int k = 1; k <= LANES; k++)
        if (read_lane == 8'(k))
          read_value = {2'b00, pedestal[11*k +: 11]};
    end else if (tile_index == 2'd0) begin
      case (read_word)
        HIT_WORD:     read_value = {3'b000, hit_threshold};
        CLUSTER_WORD: read_value = {1'b0, cluster_threshold};
        PEAK_WORD:    read_value = {late_bin, 4'b0000, peak_spacing};
        FIT_WORD:     read_value = {open_distance, 3'b000, min_points};
        PID_WORD:     read_value = {1'b0, class_shift, 2'b00, electron_threshold};
        default:      read_value = '0;
      endcase
    end
  end

  // Hold read data until the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= '0;
    else if (read_pending)
      read_data <= read_value;
  end

  assign cfg_rdata = {19'b0, read_data};

endmodule
