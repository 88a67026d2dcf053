// Core registers and configuration bus

module tkl_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         access_read,
  input  logic         access_write,
  input  logic [11:0]  access_address,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         cfg_write,
  output logic         cfg_read,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic         chain_valid,
  input  logic [12:0]  chain_rdata,
  input  logic         lost_event,
  input  logic         l1a_error,
  input  logic         west_error,
  input  logic [7:0]   next_event
);

  localparam logic [9:0] STATUS_WORD = 10'h006;
  localparam logic [9:0] EVENT_WORD  = 10'h007;

  logic gated_clk;
  logic status_clear;

  // Gate the registers while an access or an error is in progress
  tkl_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (access_read | access_write | cfg_write | cfg_read | chain_valid | access_done
                  | status_clear | lost_event | l1a_error | west_error),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Register the bus to the tiles
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_read  <= 1'b0;
    end else begin
      cfg_write <= access_write;
      cfg_read  <= access_read;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else if (access_read || access_write) begin
      cfg_addr  <= access_address;
      cfg_wdata <= access_wdata;
    end
  end

  // End a read when the tiles' read data come back up the chain
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= cfg_write || chain_valid;
    end
  end

  // Count errors, counting after a clear in the same cycle
  logic [7:0] lost_total;
  logic [7:0] l1a_total;
  logic [7:0] west_total;

  // Decode the clear beside the bus register, so that it comes with cfg_write
  // The broadcast cfg_addr runs to all four tiles, and a decode behind it missed 7.5 ns.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear <= 1'b0;
    end else begin
      status_clear <= access_write && (access_address[11:2] == STATUS_WORD);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_total <= '0;
    end else if (status_clear) begin
      lost_total <= 8'(lost_event);
    end else if (lost_event && lost_total != 8'd255) begin
      lost_total <= lost_total + 8'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      l1a_total <= '0;
    end else if (status_clear) begin
      l1a_total <= 8'(l1a_error);
    end else if (l1a_error && l1a_total != 8'd255) begin
      l1a_total <= l1a_total + 8'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_total <= '0;
    end else if (status_clear) begin
      west_total <= 8'(west_error);
    end else if (west_error && west_total != 8'd255) begin
      west_total <= west_total + 8'd1;
    end
  end

  // Answer STATUS and EVENT beside the tiles
  // Both are decoded from the held address with cfg_read, for the same reason as the clear.
  logic        read_status;
  logic        read_event;
  logic [31:0] local_rdata;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_status <= 1'b0;
      read_event  <= 1'b0;
    end else if (access_read) begin
      read_status <= access_address[11:2] == STATUS_WORD;
      read_event  <= access_address[11:2] == EVENT_WORD;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      local_rdata <= '0;
    end else if (cfg_read) begin
      if (read_status) begin
        local_rdata <= {8'h00, west_total, l1a_total, lost_total};
      end else if (read_event) begin
        local_rdata <= {24'h000000, next_event};
      end else begin
        local_rdata <= '0;
      end
    end
  end

  // Merge the read data, each tile drives zero unless it answers
  assign access_rdata = local_rdata | {19'd0, chain_rdata};

endmodule
