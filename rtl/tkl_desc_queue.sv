// Descriptor queue

module tkl_desc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [9:0]  push_descriptor,
  output logic        queue_full,
  input  logic        take,
  output logic        desc_valid,
  output logic [7:0]  desc_event,
  output logic [1:0]  desc_slot,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [31:0] ram_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // A descriptor uses only the low 10 bits of the SRAM word
  input  logic [31:0] ram_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic [8:0] count;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       reading;
  logic       read_go;
  logic       gated_clk;

  // Gate the queue while descriptors wait
  tkl_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (push | reading | desc_valid | (count != 9'd0)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Count descriptors waiting, the head and a read in flight included
  assign queue_full = count[8];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 9'd0;
    end else if (push != take) begin
      count <= push ? count + 9'd1 : count - 9'd1;
    end
  end

  // Read the next descriptor when the head frees, pushes first
  assign read_go = ~push & ~reading & (count > 9'(desc_valid)) & (~desc_valid | take);

  assign ram_enable     = push | read_go;
  assign ram_write      = push;
  assign ram_address    = push ? write_pointer : read_pointer;
  assign ram_write_data = {22'd0, push_descriptor};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
    end else if (push) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
    end else if (read_go) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= read_go;
    end
  end

  // Capture the head descriptor
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_event <= 8'd0;
      desc_slot  <= 2'd0;
    end else if (reading) begin
      desc_event <= ram_read_data[7:0];
      desc_slot  <= ram_read_data[9:8];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (reading) begin
      desc_valid <= 1'b1;
    end else if (take) begin
      desc_valid <= 1'b0;
    end
  end

endmodule
