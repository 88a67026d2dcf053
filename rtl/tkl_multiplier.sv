// Two-stage multiplier

module tkl_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 17,
  parameter int MULTIPLIER_WIDTH   = 26,
  parameter int PRODUCT_WIDTH      = 38
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          load,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic [PRODUCT_WIDTH-1:0]      product
);

  localparam int LOW_WIDTH    = MULTIPLIER_WIDTH / 2;
  localparam int HIGH_WIDTH   = MULTIPLIER_WIDTH - LOW_WIDTH;
  localparam int LOW_PRODUCT  = MULTIPLICAND_WIDTH + LOW_WIDTH;
  localparam int HIGH_PRODUCT = PRODUCT_WIDTH - LOW_WIDTH;

  logic [LOW_PRODUCT-1:0]  low_partial;
  logic [HIGH_PRODUCT-1:0] high_partial;
  logic                    loaded;

  // Split the signed multiplier into an unsigned low half and a signed high half
  logic signed [MULTIPLICAND_WIDTH:0] multiplicand_signed;
  logic signed [HIGH_WIDTH-1:0]       multiplier_high;

  assign multiplicand_signed = $signed({1'b0, multiplicand});
  assign multiplier_high     = $signed(multiplier[MULTIPLIER_WIDTH-1:LOW_WIDTH]);

  // Form both partial products, keeping the product modulo 2^PRODUCT_WIDTH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_partial  <= '0;
      high_partial <= '0;
    end else if (load) begin
      low_partial  <= LOW_PRODUCT'(multiplicand) * LOW_PRODUCT'(multiplier[LOW_WIDTH-1:0]);
      high_partial <= HIGH_PRODUCT'(multiplicand_signed) * HIGH_PRODUCT'(multiplier_high);
    end
  end

  // Add one cycle after the load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (loaded) begin
      product <= PRODUCT_WIDTH'(low_partial) + {high_partial, LOW_WIDTH'(0)};
    end
  end

endmodule
