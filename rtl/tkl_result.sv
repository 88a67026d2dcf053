// Fit result

module tkl_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  step,
  input  logic [4:0]  min_points,
  input  logic [4:0]  count,
  input  logic [8:0]  sw,
  input  logic [12:0] swt,
  input  logic [16:0] swtt,
  input  logic [21:0] swx,
  input  logic [25:0] swxt,
  output logic        valid,
  output logic        saturated,
  output logic [7:0]  slope,
  output logic [12:0] offset
);

  // Check the point count once the sums are final
  logic enough_points;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enough_points <= 1'b0;
    end else if (step == 5'd1) begin
      enough_points <= count >= min_points;
    end
  end

  // Pick the operands of the D, Na and Nb products in steps 1 to 6
  // The sums are read in place, because the next event changes them no earlier than step 14.
  logic        pick;
  logic [16:0] multiplicand_next;
  logic [25:0] multiplier_next;

  always_comb begin
    pick              = 1'b1;
    multiplicand_next = '0;
    multiplier_next   = '0;
    case (step)
      5'd1: begin
        multiplicand_next = 17'(sw);
        multiplier_next   = 26'(swtt);
      end
      5'd2: begin
        multiplicand_next = 17'(swt);
        multiplier_next   = 26'(swt);
      end
      5'd3: begin
        multiplicand_next = swtt;
        multiplier_next   = 26'($signed(swx));
      end
      5'd4: begin
        multiplicand_next = 17'(swt);
        multiplier_next   = swxt;
      end
      5'd5: begin
        multiplicand_next = 17'(sw);
        multiplier_next   = swxt;
      end
      5'd6: begin
        multiplicand_next = 17'(swt);
        multiplier_next   = 26'($signed(swx));
      end
      default: begin
        pick = 1'b0;
      end
    endcase
  end

  // Register the operands
  logic        issue;
  logic [16:0] multiplicand;
  logic [25:0] multiplier;
  logic [37:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
    end else begin
      issue <= pick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier   <= '0;
    end else if (pick) begin
      multiplicand <= multiplicand_next;
      multiplier   <= multiplier_next;
    end
  end

  tkl_multiplier #(
    .MULTIPLICAND_WIDTH (17),
    .MULTIPLIER_WIDTH   (26),
    .PRODUCT_WIDTH      (38)
  ) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (issue),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  // Take each first product and subtract the second from it
  // For 30 points of weight 12 or less, D stays below 2^24, |Nb| below 2^33 and |Na| below 2^37, so the
  // products are kept modulo 2^38 and D modulo 2^24.
  logic [23:0] d;
  logic [25:0] d_triple;
  logic [37:0] numerator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d <= '0;
    end else if (step == 5'd4) begin
      d <= product[23:0];
    end else if (step == 5'd5) begin
      d <= d - product[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_triple <= '0;
    end else if (step == 5'd6) begin
      d_triple <= 26'(d) + {1'b0, d, 1'b0};
    end
  end

  // Hold Na in step 8 and Nb in step 10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator <= '0;
    end else if (step == 5'd6 || step == 5'd8) begin
      numerator <= product;
    end else if (step == 5'd7 || step == 5'd9) begin
      numerator <= numerator - product;
    end
  end

  // Round half away from zero with |Na| + D in step 8 and |Nb| + 2 D in step 10
  logic        negative;
  logic [24:0] half_divisor;
  logic [38:0] rounded;

  assign negative     = numerator[37];
  assign half_divisor = (step == 5'd10) ? {d, 1'b0} : {1'b0, d};
  assign rounded      = 39'(numerator ^ {38{negative}}) + 39'(half_divisor) + 39'(negative);

  // Divide by 2 D in steps 9 to 15
  logic        offset_negative;
  logic [13:0] offset_quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_negative <= 1'b0;
    end else if (step == 5'd8) begin
      offset_negative <= negative;
    end
  end

  tkl_divider #(
    .DIVISOR_WIDTH  (25),
    .QUOTIENT_WIDTH (14)
  ) u_offset_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (step == 5'd8),
    .step           (step >= 5'd9 && step <= 5'd15),
    .numerator      (rounded),
    .divisor        ({d, 1'b0}),
    .divisor_triple ({d_triple, 1'b0}),
    .quotient       (offset_quotient)
  );

  // Divide by 4 D in steps 11 to 14
  logic       slope_negative;
  logic [7:0] slope_quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_negative <= 1'b0;
    end else if (step == 5'd10) begin
      slope_negative <= negative;
    end
  end

  tkl_divider #(
    .DIVISOR_WIDTH  (26),
    .QUOTIENT_WIDTH (8)
  ) u_slope_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (step == 5'd10),
    .step           (step >= 5'd11 && step <= 5'd14),
    .numerator      (rounded[33:0]),
    .divisor        ({d, 2'b00}),
    .divisor_triple ({d_triple, 2'b00}),
    .quotient       (slope_quotient)
  );

  // Saturate beyond 127 and -128 for the slope, 4095 and -4096 for the offset
  // A numerator of 2^14 divisors or more (2^8 for the slope) leaves digit 3 in the top bits, so it saturates too.
  logic slope_saturated;
  logic offset_saturated;

  assign slope_saturated  = slope_quotient[7] & (!slope_negative | slope_quotient[6:0] != '0);
  assign offset_saturated = offset_quotient[13]
                          | (offset_quotient[12] & (!offset_negative | offset_quotient[11:0] != '0));

  always_comb begin
    if (slope_saturated) begin
      slope = slope_negative ? 8'h80 : 8'h7f;
    end else begin
      slope = slope_negative ? -slope_quotient : slope_quotient;
    end
    if (offset_saturated) begin
      offset = offset_negative ? 13'h1000 : 13'h0fff;
    end else begin
      offset = offset_negative ? -offset_quotient[12:0] : offset_quotient[12:0];
    end
  end

  assign saturated = slope_saturated | offset_saturated;
  assign valid     = enough_points & (d != '0);

endmodule
