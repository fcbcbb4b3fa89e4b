// Loop lane adder against its mutant: both halves, over every pair of FP32 operands
module miter_m0 (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] good,
  output logic [31:0] bad
);

  import sge_fp_pkg::*;

  fp32_aligned_t g;
  fp32_aligned_t m;

  sge_fp32_add_align u_g (.a(a), .b(b), .aligned(g));
  sge_fp32_add_align_m0 u_m (.a(a), .b(b), .aligned(m));
  sge_fp32_add_norm n_g (.aligned(g), .sum(good));
  sge_fp32_add_norm n_m (.aligned(m), .sum(bad));

endmodule
