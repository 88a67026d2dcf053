// Tracklet processor top

module tkl_top #(
  parameter int LANES = 12
) (
  input  logic [LANES*40-1:0] adc_data,
  input  logic                adc_strobe,
  input  logic                adc_start,
  input  logic                clk,
  input  logic                rst_n,
  output logic [31:0]         trk_data,
  output logic                trk_valid,
  input  logic                trk_ready,
  output logic [63:0]         raw_data,
  output logic                raw_valid,
  input  logic                raw_ready,
  input  logic                l1a,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  input  logic                scan_en,
  input  logic                scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chain 7 stays open until scan insertion stitches it
  input  logic [7:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out
);

  localparam int PAD_BITS = LANES * 10;

  // Reject more than 18 lanes, because three events then overflow a raw SRAM
  if (LANES > 18) begin : g_lanes_check
    $fatal(1, "LANES above 18 does not fit three events in a raw SRAM");
  end


  // Resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_active;
  logic bridge_clk_rst_n;
  logic bridge_pclk_rst_n;

  tkl_reset u_reset (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .core_active       (core_active),
    .bridge_clk_rst_n  (bridge_clk_rst_n),
    .bridge_pclk_rst_n (bridge_pclk_rst_n)
  );

  // APB bridge and core registers, at the north end
  logic         request_toggle;
  logic [11:0]  held_address;
  logic [31:0]  held_wdata;
  logic         held_write;
  logic         acknowledge_toggle;
  logic [31:0]  core_rdata;
  logic         access_read;
  logic         access_write;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         cfg_write;
  logic         cfg_read;
  /* verilator lint_off UNUSEDSIGNAL */
  // The tiles decode neither byte lanes nor data above bit 12
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         lost_event;
  logic         l1a_error;

  tkl_apb_slave #(
    .LANES (LANES)
  ) u_apb (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .bridge_rst_n       (bridge_pclk_rst_n),
    .core_active        (core_active),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request_toggle     (request_toggle),
    .held_address       (held_address),
    .held_wdata         (held_wdata),
    .held_write         (held_write),
    .acknowledge_toggle (acknowledge_toggle),
    .core_rdata         (core_rdata)
  );

  tkl_bridge_core u_bridge (
    .clk                (clk),
    .rst_n              (bridge_clk_rst_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .held_write         (held_write),
    .access_read        (access_read),
    .access_write       (access_write),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .read_data          (core_rdata),
    .acknowledge_toggle (acknowledge_toggle)
  );

  // West edge control, at the middle of the west edge
  logic       accept;
  logic       smp_strobe;
  logic       smp_start;
  logic       event_done;
  logic [7:0] done_event;
  logic       done_west_error;
  logic       west_error;
  logic [7:0] next_event;

  tkl_west u_west (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .adc_strobe      (adc_strobe),
    .adc_start       (adc_start),
    .accept          (accept),
    .smp_strobe      (smp_strobe),
    .smp_start       (smp_start),
    .event_done      (event_done),
    .done_event      (done_event),
    .done_west_error (done_west_error),
    .west_error      (west_error),
    .next_event      (next_event)
  );

  // Configuration read chain, south to north beside the tiles' cfg_ pins
  // Every tile drives zero on cfg_rdata unless it owns the address, and never above bit 12,
  // so one 13-bit OR chain carries all four answers.
  logic [4:0]       link_valid;
  logic [4:0][12:0] link_data;
  /* verilator lint_off UNUSEDSIGNAL */
  // Tile read data above bit 12 are zero and not read
  logic [3:0][31:0] tile_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign link_valid[4] = 1'b0;
  assign link_data[4]  = '0;

  tkl_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .access_read    (access_read),
    .access_write   (access_write),
    .access_address (held_address),
    .access_wdata   (held_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .chain_valid    (link_valid[0]),
    .chain_rdata    (link_data[0]),
    .lost_event     (lost_event),
    .l1a_error      (l1a_error),
    .west_error     (west_error),
    .next_event     (next_event)
  );

  // Broadcast only the bits that a tile decodes
  // Byte lanes 1:0 and write data above bit 12 reach no register of a tile, so they are tied low
  // and the broadcast down the west strip carries 25 nets.
  logic [11:0] tile_cfg_addr;
  logic [31:0] tile_cfg_wdata;

  assign tile_cfg_addr  = {cfg_addr[11:2], 2'b00};
  assign tile_cfg_wdata = {19'd0, cfg_wdata[12:0]};

  tkl_cfg_link #(
    .LAST (1'b0)
  ) u_cfg_link0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_read       (cfg_read),
    .chain_in_valid (link_valid[1]),
    .chain_in_data  (link_data[1]),
    .tile_rdata     (tile_rdata[0][12:0]),
    .chain_valid    (link_valid[0]),
    .chain_data     (link_data[0])
  );

  tkl_cfg_link #(
    .LAST (1'b0)
  ) u_cfg_link1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_read       (cfg_read),
    .chain_in_valid (link_valid[2]),
    .chain_in_data  (link_data[2]),
    .tile_rdata     (tile_rdata[1][12:0]),
    .chain_valid    (link_valid[1]),
    .chain_data     (link_data[1])
  );

  tkl_cfg_link #(
    .LAST (1'b0)
  ) u_cfg_link2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_read       (cfg_read),
    .chain_in_valid (link_valid[3]),
    .chain_in_data  (link_data[3]),
    .tile_rdata     (tile_rdata[2][12:0]),
    .chain_valid    (link_valid[2]),
    .chain_data     (link_data[2])
  );

  tkl_cfg_link #(
    .LAST (1'b1)
  ) u_cfg_link3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_read       (cfg_read),
    .chain_in_valid (link_valid[4]),
    .chain_in_data  (link_data[4]),
    .tile_rdata     (tile_rdata[3][12:0]),
    .chain_valid    (link_valid[3]),
    .chain_data     (link_data[3])
  );

  // Feeders, one beside each tile in the west strip
  logic [3:0][PAD_BITS-1:0] samples;
  logic [3:0]               beat_valid;
  logic [3:0][31:0]         beat_data;

  tkl_feeder #(
    .LANES (LANES)
  ) u_feeder0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .accept     (accept),
    .smp_strobe (smp_strobe),
    .adc_data   (adc_data[0*PAD_BITS +: PAD_BITS]),
    .samples    (samples[0]),
    .beat_valid (beat_valid[0]),
    .beat_data  (beat_data[0])
  );

  tkl_feeder #(
    .LANES (LANES)
  ) u_feeder1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .accept     (accept),
    .smp_strobe (smp_strobe),
    .adc_data   (adc_data[1*PAD_BITS +: PAD_BITS]),
    .samples    (samples[1]),
    .beat_valid (beat_valid[1]),
    .beat_data  (beat_data[1])
  );

  tkl_feeder #(
    .LANES (LANES)
  ) u_feeder2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .accept     (accept),
    .smp_strobe (smp_strobe),
    .adc_data   (adc_data[2*PAD_BITS +: PAD_BITS]),
    .samples    (samples[2]),
    .beat_valid (beat_valid[2]),
    .beat_data  (beat_data[2])
  );

  tkl_feeder #(
    .LANES (LANES)
  ) u_feeder3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .accept     (accept),
    .smp_strobe (smp_strobe),
    .adc_data   (adc_data[3*PAD_BITS +: PAD_BITS]),
    .samples    (samples[3]),
    .beat_valid (beat_valid[3]),
    .beat_data  (beat_data[3])
  );

  // Add the neighbor pads, zero beyond the macro's ends
  logic [3:0][PAD_BITS+19:0] smp_data;

  assign smp_data[0] = {samples[1][9:0], samples[0], 10'd0};
  assign smp_data[1] = {samples[2][9:0], samples[1], samples[0][PAD_BITS-10 +: 10]};
  assign smp_data[2] = {samples[3][9:0], samples[2], samples[1][PAD_BITS-10 +: 10]};
  assign smp_data[3] = {10'd0, samples[3], samples[2][PAD_BITS-10 +: 10]};

  // Tiles
  logic [3:0][63:0] tile_trk_data;
  logic [3:0][1:0]  tile_trk_valid;
  logic [3:0]       tile_done;
  logic [3:0][3:0]  tile_scan_in;
  logic [3:0][3:0]  tile_scan_out;

  // Thread the tiles' scan chains
  // Core chains 0 to 6 run through the sixteen tile chains, two or three each, in tile
  // order. Scan insertion appends the top's own core flip-flops to each chain after its
  // last tile chain and gives chain 7 the APB side alone, so no tile pin is rewired.
  localparam logic [15:0] CHAIN_FIRST = 16'b0010_1010_0101_0101;
  localparam logic [15:0] CHAIN_LAST  = 16'b1001_0101_0010_1010;

  logic [15:0] segment_in;
  logic [15:0] segment_out;
  logic [6:0]  core_scan_out;

  assign segment_out = tile_scan_out;
  assign tile_scan_in = segment_in;

  always_comb begin
    int chain;
    chain = 0;
    core_scan_out = '0;
    for (int segment = 0; segment < 16; segment++) begin
      segment_in[segment] = CHAIN_FIRST[segment] ? scan_in[chain] : segment_out[segment - 1];
      if (CHAIN_LAST[segment]) begin
        core_scan_out[chain] = segment_out[segment];
        chain++;
      end
    end
  end

  assign scan_out = {1'b0, core_scan_out};

  tkl_tile u_tile0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (2'd0),
    .smp_data       (smp_data[0]),
    .smp_strobe     (smp_strobe),
    .smp_start      (smp_start),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_addr       (tile_cfg_addr),
    .cfg_wdata      (tile_cfg_wdata),
    .cfg_rdata      (tile_rdata[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[0]),
    .tile_trk_data  (tile_trk_data[0]),
    .tile_trk_valid (tile_trk_valid[0]),
    .tile_done      (tile_done[0]),
    .scan_out       (tile_scan_out[0])
  );

  tkl_tile u_tile1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (2'd1),
    .smp_data       (smp_data[1]),
    .smp_strobe     (smp_strobe),
    .smp_start      (smp_start),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_addr       (tile_cfg_addr),
    .cfg_wdata      (tile_cfg_wdata),
    .cfg_rdata      (tile_rdata[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[1]),
    .tile_trk_data  (tile_trk_data[1]),
    .tile_trk_valid (tile_trk_valid[1]),
    .tile_done      (tile_done[1]),
    .scan_out       (tile_scan_out[1])
  );

  tkl_tile u_tile2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (2'd2),
    .smp_data       (smp_data[2]),
    .smp_strobe     (smp_strobe),
    .smp_start      (smp_start),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_addr       (tile_cfg_addr),
    .cfg_wdata      (tile_cfg_wdata),
    .cfg_rdata      (tile_rdata[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[2]),
    .tile_trk_data  (tile_trk_data[2]),
    .tile_trk_valid (tile_trk_valid[2]),
    .tile_done      (tile_done[2]),
    .scan_out       (tile_scan_out[2])
  );

  tkl_tile u_tile3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (2'd3),
    .smp_data       (smp_data[3]),
    .smp_strobe     (smp_strobe),
    .smp_start      (smp_start),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_addr       (tile_cfg_addr),
    .cfg_wdata      (tile_cfg_wdata),
    .cfg_rdata      (tile_rdata[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[3]),
    .tile_trk_data  (tile_trk_data[3]),
    .tile_trk_valid (tile_trk_valid[3]),
    .tile_done      (tile_done[3]),
    .scan_out       (tile_scan_out[3])
  );

  // Tracklet sorts beside each tile pair
  // Register bits above 12, the word type, the reserved bits and unit 0's unit bit are zero in
  // every tile. Taking them as constants here leaves no top register behind a tile pin that the
  // tile's timing view gives no arc.
  localparam logic [63:0] WORD_BITS = {32'h7F1F_FFFF, 32'h7B1F_FFFF};

  logic [3:0][63:0] tile_words;
  logic             north_start;
  logic [2:0]       north_count;
  logic [31:0]      north_word;
  logic             south_start;
  logic [2:0]       south_count;
  logic [31:0]      south_word;

  for (genvar t = 0; t < 4; t++) begin : g_tile_words
    assign tile_words[t] = tile_trk_data[t] & WORD_BITS;
  end

  tkl_sort4 #(
    .LANES      (LANES),
    .FIRST_TILE (0)
  ) u_sort_north (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tile_done    (tile_done[1:0]),
    .tile_data    ({tile_words[1], tile_words[0]}),
    .tile_valid   ({tile_trk_valid[1], tile_trk_valid[0]}),
    .stream_start (north_start),
    .stream_count (north_count),
    .stream_word  (north_word)
  );

  tkl_sort4 #(
    .LANES      (LANES),
    .FIRST_TILE (2)
  ) u_sort_south (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tile_done    (tile_done[3:2]),
    .tile_data    ({tile_words[3], tile_words[2]}),
    .tile_valid   ({tile_trk_valid[3], tile_trk_valid[2]}),
    .stream_start (south_start),
    .stream_count (south_count),
    .stream_word  (south_word)
  );

  // Merge and tracklet queue at mid-height
  logic        merge_valid;
  logic [3:0]  merge_count;
  logic [31:0] merge_word;
  logic        merge_take;
  logic        done_raw_lost;
  logic        trkq_enable;
  logic        trkq_write;
  logic [7:0]  trkq_address;
  logic [31:0] trkq_write_data;
  logic [31:0] trkq_read_data;

  tkl_merge_final #(
    .LANES (LANES)
  ) u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .north_start (north_start),
    .north_count (north_count),
    .north_word  (north_word),
    .south_start (south_start),
    .south_count (south_count),
    .south_word  (south_word),
    .merge_valid (merge_valid),
    .merge_count (merge_count),
    .merge_word  (merge_word),
    .merge_take  (merge_take)
  );

  tkl_trk_queue u_trk_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .event_done      (event_done),
    .done_event      (done_event),
    .done_west_error (done_west_error),
    .done_raw_lost   (done_raw_lost),
    .merge_valid     (merge_valid),
    .merge_count     (merge_count),
    .merge_word      (merge_word),
    .merge_take      (merge_take),
    .sram_enable     (trkq_enable),
    .sram_write      (trkq_write),
    .sram_address    (trkq_address),
    .sram_write_data (trkq_write_data),
    .sram_read_data  (trkq_read_data),
    .lost_event      (lost_event),
    .trk_data        (trk_data),
    .trk_valid       (trk_valid),
    .trk_ready       (trk_ready)
  );

  tkl_sram_256x32 u_trkq (
    .clk        (clk),
    .enable     (trkq_enable),
    .write      (trkq_write),
    .address    (trkq_address),
    .write_data (trkq_write_data),
    .read_data  (trkq_read_data)
  );

  // Raw slots, level-1 accept and descriptors at mid-height
  logic [1:0]  raw_slot;
  logic        take;
  logic        take_hit;
  logic        unlock;
  logic        push;
  logic [9:0]  push_descriptor;
  logic        queue_full;
  logic        desc_valid;
  logic [7:0]  desc_event;
  logic [1:0]  desc_slot;
  logic        descq_enable;
  logic        descq_write;
  logic [7:0]  descq_address;
  logic [31:0] descq_write_data;
  logic [31:0] descq_read_data;

  tkl_raw_slots u_raw_slots (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .smp_start     (smp_start),
    .next_event    (next_event),
    .take          (take),
    .take_slot     (desc_slot),
    .take_event    (desc_event),
    .take_hit      (take_hit),
    .unlock        (unlock),
    .raw_slot      (raw_slot),
    .done_raw_lost (done_raw_lost)
  );

  tkl_l1a u_l1a (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .l1a             (l1a),
    .event_done      (event_done),
    .done_event      (done_event),
    .raw_slot        (raw_slot),
    .queue_full      (queue_full),
    .push            (push),
    .push_descriptor (push_descriptor),
    .l1a_error       (l1a_error)
  );

  tkl_desc_queue u_desc_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .push            (push),
    .push_descriptor (push_descriptor),
    .queue_full      (queue_full),
    .take            (take),
    .desc_valid      (desc_valid),
    .desc_event      (desc_event),
    .desc_slot       (desc_slot),
    .ram_enable      (descq_enable),
    .ram_write       (descq_write),
    .ram_address     (descq_address),
    .ram_write_data  (descq_write_data),
    .ram_read_data   (descq_read_data)
  );

  tkl_sram_256x32 u_descq (
    .clk        (clk),
    .enable     (descq_enable),
    .write      (descq_write),
    .address    (descq_address),
    .write_data (descq_write_data),
    .read_data  (descq_read_data)
  );

  // Raw slices, each beside its tile's SRAM
  // Two readout chains run towards mid-height: the northern one from slice 0 through slice 1,
  // the southern one from slice 3 through slice 2.
  logic             read_start;
  logic [1:0]       read_slot;
  logic [3:0]       credit;
  logic [3:0]       chain_valid;
  logic [3:0][63:0] chain_data;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the near slices' tags and the far slices' held flags travel on
  logic [3:0]       chain_far;
  logic [3:0]       chain_held;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       raw_enable;
  logic [3:0]       raw_write;
  logic [3:0][7:0]  raw_address;
  logic [3:0][63:0] raw_write_data;
  logic [3:0][63:0] raw_read_data;

  tkl_slice #(
    .LANES (LANES),
    .NEAR  (1'b0)
  ) u_slice0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid[0]),
    .beat_data      (beat_data[0]),
    .raw_slot       (raw_slot),
    .raw_lost       (done_raw_lost),
    .read_start     (read_start),
    .read_slot      (read_slot),
    .credit         (credit[0]),
    .chain_in_valid (1'b0),
    .chain_in_data  (64'd0),
    .chain_in_held  (1'b0),
    .chain_valid    (chain_valid[0]),
    .chain_data     (chain_data[0]),
    .chain_far      (chain_far[0]),
    .chain_held     (chain_held[0]),
    .ram_enable     (raw_enable[0]),
    .ram_write      (raw_write[0]),
    .ram_address    (raw_address[0]),
    .ram_write_data (raw_write_data[0]),
    .ram_read_data  (raw_read_data[0])
  );

  tkl_sram_256x64 u_raw0 (
    .clk        (clk),
    .enable     (raw_enable[0]),
    .write      (raw_write[0]),
    .address    (raw_address[0]),
    .write_data (raw_write_data[0]),
    .read_data  (raw_read_data[0])
  );

  tkl_slice #(
    .LANES (LANES),
    .NEAR  (1'b1)
  ) u_slice1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid[1]),
    .beat_data      (beat_data[1]),
    .raw_slot       (raw_slot),
    .raw_lost       (done_raw_lost),
    .read_start     (read_start),
    .read_slot      (read_slot),
    .credit         (credit[1]),
    .chain_in_valid (chain_valid[0]),
    .chain_in_data  (chain_data[0]),
    .chain_in_held  (chain_held[0]),
    .chain_valid    (chain_valid[1]),
    .chain_data     (chain_data[1]),
    .chain_far      (chain_far[1]),
    .chain_held     (chain_held[1]),
    .ram_enable     (raw_enable[1]),
    .ram_write      (raw_write[1]),
    .ram_address    (raw_address[1]),
    .ram_write_data (raw_write_data[1]),
    .ram_read_data  (raw_read_data[1])
  );

  tkl_sram_256x64 u_raw1 (
    .clk        (clk),
    .enable     (raw_enable[1]),
    .write      (raw_write[1]),
    .address    (raw_address[1]),
    .write_data (raw_write_data[1]),
    .read_data  (raw_read_data[1])
  );

  tkl_slice #(
    .LANES (LANES),
    .NEAR  (1'b1)
  ) u_slice2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid[2]),
    .beat_data      (beat_data[2]),
    .raw_slot       (raw_slot),
    .raw_lost       (done_raw_lost),
    .read_start     (read_start),
    .read_slot      (read_slot),
    .credit         (credit[2]),
    .chain_in_valid (chain_valid[3]),
    .chain_in_data  (chain_data[3]),
    .chain_in_held  (chain_held[3]),
    .chain_valid    (chain_valid[2]),
    .chain_data     (chain_data[2]),
    .chain_far      (chain_far[2]),
    .chain_held     (chain_held[2]),
    .ram_enable     (raw_enable[2]),
    .ram_write      (raw_write[2]),
    .ram_address    (raw_address[2]),
    .ram_write_data (raw_write_data[2]),
    .ram_read_data  (raw_read_data[2])
  );

  tkl_sram_256x64 u_raw2 (
    .clk        (clk),
    .enable     (raw_enable[2]),
    .write      (raw_write[2]),
    .address    (raw_address[2]),
    .write_data (raw_write_data[2]),
    .read_data  (raw_read_data[2])
  );

  tkl_slice #(
    .LANES (LANES),
    .NEAR  (1'b0)
  ) u_slice3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid[3]),
    .beat_data      (beat_data[3]),
    .raw_slot       (raw_slot),
    .raw_lost       (done_raw_lost),
    .read_start     (read_start),
    .read_slot      (read_slot),
    .credit         (credit[3]),
    .chain_in_valid (1'b0),
    .chain_in_data  (64'd0),
    .chain_in_held  (1'b0),
    .chain_valid    (chain_valid[3]),
    .chain_data     (chain_data[3]),
    .chain_far      (chain_far[3]),
    .chain_held     (chain_held[3]),
    .ram_enable     (raw_enable[3]),
    .ram_write      (raw_write[3]),
    .ram_address    (raw_address[3]),
    .ram_write_data (raw_write_data[3]),
    .ram_read_data  (raw_read_data[3])
  );

  tkl_sram_256x64 u_raw3 (
    .clk        (clk),
    .enable     (raw_enable[3]),
    .write      (raw_write[3]),
    .address    (raw_address[3]),
    .write_data (raw_write_data[3]),
    .read_data  (raw_read_data[3])
  );

  // Readout engine and output stage beside the raw port
  tkl_readout #(
    .LANES (LANES)
  ) u_readout (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .desc_valid  (desc_valid),
    .desc_event  (desc_event),
    .desc_slot   (desc_slot),
    .take        (take),
    .take_hit    (take_hit),
    .unlock      (unlock),
    .read_start  (read_start),
    .read_slot   (read_slot),
    .north_valid (chain_valid[1]),
    .north_far   (chain_far[1]),
    .north_data  (chain_data[1]),
    .south_valid (chain_valid[2]),
    .south_far   (chain_far[2]),
    .south_data  (chain_data[2]),
    .credit      (credit),
    .raw_data    (raw_data),
    .raw_valid   (raw_valid),
    .raw_ready   (raw_ready)
  );

endmodule
