// BF16 x BF16 product, exact in FP32 except for range
module sge_bf16_mul
  import sge_pkg::*;
(
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic        sign;
  logic        a_zero;
  logic        b_zero;
  logic        a_infinite;
  logic        b_infinite;
  logic        a_nan;
  logic        b_nan;
  logic        nan;
  logic        infinite;
  logic        zero;
  logic [15:0] significand;
  logic [9:0]  exponent_low;
  logic [9:0]  exponent_high;
  logic        overflow;
  logic        underflow;
  logic [14:0] fraction;
  logic [7:0]  exponent;

  // operand classes
  always_comb begin
    sign = a[15] ^ b[15];
    a_zero = a[14:7] == 8'h00;
    b_zero = b[14:7] == 8'h00;
    a_infinite = (a[14:7] == 8'hFF) && (a[6:0] == 7'd0);
    b_infinite = (b[14:7] == 8'hFF) && (b[6:0] == 7'd0);
    a_nan = (a[14:7] == 8'hFF) && (a[6:0] != 7'd0);
    b_nan = (b[14:7] == 8'hFF) && (b[6:0] != 7'd0);
    nan = a_nan || b_nan || (a_infinite && b_zero) || (b_infinite && a_zero);
    infinite = a_infinite || b_infinite;
    zero = a_zero || b_zero;
  end

  // significand product
  assign significand = {1'b1, a[6:0]} * {1'b1, b[6:0]};

  // Both exponent candidates are formed beside the multiplier, so that its top bit only selects.
  always_comb begin
    exponent_low = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127;
    exponent_high = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd126;
    if (significand[15]) begin
      overflow = $signed(exponent_high) >= 10'sd255;
      underflow = $signed(exponent_high) <= 10'sd0;
      fraction = significand[14:0];
      exponent = exponent_high[7:0];
    end else begin
      overflow = $signed(exponent_low) >= 10'sd255;
      underflow = $signed(exponent_low) <= 10'sd0;
      fraction = {significand[13:0], 1'b0};
      exponent = exponent_low[7:0];
    end
  end

  // result select
  always_comb begin
    if (nan) begin
      product = FP32_QNAN;
    end else if (infinite || (!zero && overflow)) begin
      product = {sign, 8'hFF, 23'd0};
    end else if (zero || underflow) begin
      product = {sign, 31'd0};
    end else begin
      product = {sign, exponent, fraction, 8'd0};
    end
  end

endmodule
