// Configuration read return beside one tile

module tkl_cfg_link #(
  parameter bit LAST = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the last link starts the chain from cfg_read, the others follow it
  input  logic        cfg_read,
  input  logic        chain_in_valid,
  input  logic [12:0] chain_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0] tile_rdata,
  output logic        chain_valid,
  output logic [12:0] chain_data
);

  logic gated_clk;
  logic arrive;
  logic wait_clock;

  // Gate the link while a read passes
  tkl_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (wait_clock | arrive | chain_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  if (LAST) begin : g_last

    logic [1:0] delay;

    // Wait out the tile's two cycles from cfg_read to read data
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay <= 2'd0;
      end else begin
        delay <= {delay[0], cfg_read};
      end
    end

    assign wait_clock = cfg_read | (delay != 2'd0);
    assign arrive     = delay[1];

  end else begin : g_follow

    // Follow the chain from the south, whose tiles answered in the same cycle as this one
    assign wait_clock = 1'b0;
    assign arrive     = chain_in_valid;

  end

  // Add this tile's answer, zero unless it owns the address
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_data <= 13'd0;
    end else if (arrive) begin
      chain_data <= (LAST ? 13'd0 : chain_in_data) | tile_rdata;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= arrive;
    end
  end

endmodule
