// First half of the FP32 adder: classify, order by magnitude, align and add significands
module sge_fp32_add_align_m0
  import sge_fp_pkg::*;
(
  input  logic [31:0]   a,
  input  logic [31:0]   b,
  output fp32_aligned_t aligned
);

  logic        a_zero;
  logic        b_zero;
  logic        a_infinite;
  logic        b_infinite;
  logic        a_nan;
  logic        b_nan;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        a_larger;
  logic        equal;
  logic        subtract;
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic [4:0]  a_shift;
  logic [4:0]  b_shift;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [25:0] a_shifted;
  logic [25:0] b_shifted;
  logic [4:0]  a_trailing_zeros;
  logic [4:0]  b_trailing_zeros;
  logic        a_sticky;
  logic        b_sticky;
  logic [26:0] large_extended;
  logic [26:0] small_extended;
  logic        large_sign;

  // operand classes, subnormals as zero
  always_comb begin
    a_zero = a[30:23] == 8'h00;
    b_zero = b[30:23] == 8'h00;
    a_infinite = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
    b_infinite = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
    a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
    b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
    a_magnitude = a_zero ? 31'd0 : a[30:0];
    b_magnitude = b_zero ? 31'd0 : b[30:0];
  end

  // Both operands are shifted by their own exponent difference while the magnitudes are compared,
  // and the compare then picks. Shifts of 26 or more leave only the sticky bit, so 31 stands for them.
  always_comb begin
    a_significand = {!a_zero, a_magnitude[22:0]};
    b_significand = {!b_zero, b_magnitude[22:0]};
    a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
    b_minus_a = {1'b0, b[30:23]} - {1'b0, a[30:23]};
    a_shift = (b_minus_a[8] || (b_minus_a[7:0] > 8'd31)) ? 5'd31 : b_minus_a[4:0];
    b_shift = (a_minus_b[8] || (a_minus_b[7:0] > 8'd31)) ? 5'd31 : a_minus_b[4:0];
    a_shifted = {a_significand, 2'b00} >> a_shift;
    b_shifted = {b_significand, 2'b00} >> b_shift;
  end

  // The sticky bit comes from the trailing zeros beside the shifter, not from the bits it drops, to
  // keep it off the path into the adder. A shift of s drops significand bits below s-2.
  always_comb begin
    a_trailing_zeros = 5'd24;
    b_trailing_zeros = 5'd24;
    for (int i = 23; i >= 0; i--) begin
      if (a_significand[i]) begin
        a_trailing_zeros = 5'(i);
      end
      if (b_significand[i]) begin
        b_trailing_zeros = 5'(i);
      end
    end
    a_sticky = (a_trailing_zeros != 5'd25) && ({1'b0, a_shift} >= {1'b0, a_trailing_zeros} + 6'd3);
    b_sticky = (b_trailing_zeros != 5'd24) && ({1'b0, b_shift} >= {1'b0, b_trailing_zeros} + 6'd3);
  end

  // order by magnitude
  always_comb begin
    a_larger = a_magnitude >= b_magnitude;
    equal = a_magnitude == b_magnitude;
    subtract = a[31] ^ b[31];
    large_sign = a_larger ? a[31] : b[31];
    large_extended = a_larger ? {a_significand, 3'b000} : {b_significand, 3'b000};
    small_extended = a_larger ? {b_shifted, b_sticky} : {a_shifted, a_sticky};
  end

  // significand sum and result class
  always_comb begin
    aligned.significand = subtract ? {1'b0, large_extended} - {1'b0, small_extended}
                                   : {1'b0, large_extended} + {1'b0, small_extended};
    aligned.exponent = a_larger ? a[30:23] : b[30:23];
    aligned.nan = a_nan || b_nan || (a_infinite && b_infinite && subtract);
    aligned.infinite = a_infinite || b_infinite;
    if (a_infinite) begin
      aligned.sign = a[31];
    end else if (b_infinite) begin
      aligned.sign = b[31];
    end else begin
      aligned.sign = large_sign && !(subtract && equal);
    end
  end

endmodule
