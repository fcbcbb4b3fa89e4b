module miter_m0 (input logic [31:0] a, input logic [31:0] b, output logic [31:0] good, output logic [31:0] bad);
  import sge_fp_pkg::*;
  fp32_aligned_t g, m;
  sge_fp32_add_align u_g (.a(a), .b(b), .aligned(g));
  sge_fp32_add_align_m0 u_m (.a(a), .b(b), .aligned(m));
  sge_fp32_add_norm n_g (.aligned(g), .sum(good));
  sge_fp32_add_norm n_m (.aligned(m), .sum(bad));
endmodule

module miter_m1 (input logic [23:0] x, input logic [23:0] y, input logic pair, output logic [31:0] good, output logic [31:0] bad);
  import sge_fp_pkg::*;
  fp32_aligned_t g;
  logic [31:0] a, b;
  assign a = {x, 8'd0};
  assign b = pair ? {y, 8'd0} : 32'h80000000;
  sge_fp32_add_align u_a (.a(a), .b(b), .aligned(g));
  sge_fp32_add_norm n_g (.aligned(g), .sum(good));
  sge_fp32_add_norm_m1 n_m (.aligned(g), .sum(bad));
endmodule

// same norm mutant with unconstrained operands, to show the miter can fail
module miter_m1_free (input logic [31:0] a, input logic [31:0] b, output logic [31:0] good, output logic [31:0] bad);
  import sge_fp_pkg::*;
  fp32_aligned_t g;
  sge_fp32_add_align u_a (.a(a), .b(b), .aligned(g));
  sge_fp32_add_norm n_g (.aligned(g), .sum(good));
  sge_fp32_add_norm_m1 n_m (.aligned(g), .sum(bad));
endmodule
