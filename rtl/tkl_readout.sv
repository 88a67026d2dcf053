// Raw readout engine

module tkl_readout #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        desc_valid,
  input  logic [7:0]  desc_event,
  input  logic [1:0]  desc_slot,
  output logic        take,
  input  logic        take_hit,
  output logic        unlock,
  input  logic        writing,
  output logic        read_request,
  output logic [7:0]  read_address,
  output logic [3:0]  read_capture,
  output logic [3:0]  chain_select,
  input  logic [63:0] chain_data,
  output logic [63:0] raw_data,
  output logic        raw_valid,
  input  logic        raw_ready
);

  localparam int WORDS = (300 * LANES + 63) / 64;

  logic        busy;
  logic        header_pending;
  logic        lost;
  logic [7:0]  record_event;
  logic [6:0]  read_rows;
  logic [6:0]  send_rows;
  logic [3:0]  fresh;
  logic [3:0]  word_valid;
  logic        performed;
  logic        output_free;
  logic        header_go;
  logic        word_go;
  logic [3:0]  fresh_next;
  logic [3:0]  word_valid_next;
  logic [3:0]  capture_next;
  logic [6:0]  read_rows_next;
  logic [6:0]  rows_ahead;
  logic [63:0] header;

  // Take one descriptor at a time
  assign take = ~busy & desc_valid;

  // Read a row when no write takes the port
  assign performed      = read_request & ~writing;
  assign unlock         = performed & (read_rows == 7'd1);
  assign read_rows_next = read_rows - 7'(performed);
  assign rows_ahead     = take ? (take_hit ? 7'(WORDS) : 7'd0) : read_rows_next;

  // Track which read registers still need the row on the SRAM outputs
  // The SRAM outputs hold a row until the next read, so a tile captures it as
  // soon as its read register has passed on the previous word.
  assign fresh_next      = performed ? 4'b1111 : (fresh & ~read_capture);
  assign word_valid_next = (word_valid & ~(chain_select & {4{word_go}})) | read_capture;
  assign capture_next    = fresh_next & ~word_valid_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh        <= 4'd0;
      word_valid   <= 4'd0;
      read_capture <= 4'd0;
    end else begin
      fresh        <= fresh_next;
      word_valid   <= word_valid_next;
      read_capture <= capture_next;
    end
  end

  // Request the next read once every tile has the current row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
    end else begin
      read_request <= (rows_ahead != 7'd0) & ((fresh_next & ~capture_next) == 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_rows    <= 7'd0;
      read_address <= 8'd0;
    end else if (take | performed) begin
      read_rows    <= rows_ahead;
      read_address <= take ? 8'(WORDS) * 8'(desc_slot) : read_address + 8'd1;
    end
  end

  // Hold the record state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_event <= 8'd0;
      lost         <= 1'b0;
    end else if (take) begin
      record_event <= desc_event;
      lost         <= ~take_hit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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
      if ((header_go & lost) | (word_go & chain_select[3] & (send_rows == 7'd1))) begin
        busy <= 1'b0;
      end
    end
  end

  // Send the header when word 0 of tile 0 can follow at once
  assign output_free = ~raw_valid | raw_ready;
  assign header_go   = busy & header_pending & output_free & (lost | word_valid[0] | read_capture[0]);
  assign word_go     = busy & ~header_pending & output_free & ((word_valid & chain_select) != 4'd0);
  assign header      = {record_event, lost, 7'd0, lost ? 8'd0 : 8'(WORDS), 40'd0};

  // Walk the tiles of each row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_select <= 4'b0001;
    end else if (word_go) begin
      chain_select <= {chain_select[2:0], chain_select[3]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_rows <= 7'd0;
    end else if (take) begin
      send_rows <= 7'(WORDS);
    end else if (word_go & chain_select[3]) begin
      send_rows <= send_rows - 7'd1;
    end
  end

  // Load the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_data <= 64'd0;
    end else if (header_go | word_go) begin
      raw_data <= header_go ? header : chain_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else if (output_free) begin
      raw_valid <= header_go | word_go;
    end
  end

endmodule
