// Types shared by the FP32 adder halves and the accumulate loop
package sge_fp_pkg;

  // aligned sum between the adder halves
  typedef struct packed {
    logic        nan;
    logic        infinite;
    logic        sign;
    logic [7:0]  exponent;
    logic [27:0] significand;
  } fp32_aligned_t;

  localparam logic [31:0] FP32_NEGATIVE_ZERO = 32'h8000_0000;

endpackage
