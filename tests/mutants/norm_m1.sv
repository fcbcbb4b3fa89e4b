// Second half of the FP32 adder: normalize, round to nearest even, flush and saturate
module sge_fp32_add_norm_m1
  import sge_pkg::*;
  import sge_fp_pkg::*;
(
  input  fp32_aligned_t aligned,
  output logic [31:0]   sum
);

  logic [4:0]  leading_zeros;
  logic [26:0] normalized;
  logic [9:0]  exponent;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [30:0] rounded;

  // leading zero count
  always_comb begin
    leading_zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (aligned.significand[i]) begin
        leading_zeros = (i == 4) ? 5'd31 : 5'(27 - i);
      end
    end
  end

  // normalize and round
  always_comb begin
    normalized = 27'(aligned.significand << leading_zeros);
    exponent = {2'b00, aligned.exponent} + 10'd1 - {5'd0, leading_zeros};
    guard = normalized[3];
    sticky = |normalized[2:0];
    round_up = guard && (sticky || normalized[4]);
    rounded = {exponent[7:0], normalized[26:4]} + {30'd0, round_up};
  end

  // result select
  always_comb begin
    if (aligned.nan) begin
      sum = FP32_QNAN;
    end else if (aligned.infinite) begin
      sum = {aligned.sign, 8'hFF, 23'd0};
    end else if ((aligned.significand == 28'd0) || ($signed(exponent) <= 10'sd0)) begin
      sum = {aligned.sign, 31'd0};
    end else if ($signed(exponent) >= 10'sd255) begin
      sum = {aligned.sign, 8'hFF, 23'd0};
    end else begin
      sum = {aligned.sign, rounded};
    end
  end

endmodule
