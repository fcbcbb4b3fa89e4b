// FP32 adder in two stages: the sum appears two edges after its operands
module sge_fp32_add2
  import sge_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  fp32_aligned_t aligned;
  fp32_aligned_t aligned_q;
  logic [31:0]   normalized;

  sge_fp32_add_align u_align (
    .a(a),
    .b(b),
    .aligned(aligned)
  );

  always_ff @(posedge clk) begin
    aligned_q <= aligned;
  end

  sge_fp32_add_norm u_norm (
    .aligned(aligned_q),
    .sum(normalized)
  );

  always_ff @(posedge clk) begin
    sum <= normalized;
  end

endmodule
