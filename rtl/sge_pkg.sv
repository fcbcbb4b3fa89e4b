package sge_pkg;

  // sizing
  localparam int SGE_SLICES = 8;
  localparam int SGE_LANES = 8;

  // credits and queue depths
  localparam int SGE_XBAR_GROUPS = 8;
  localparam int SGE_GRAD_CREDITS = 8;
  localparam int SGE_GRAD_LIMIT = 32;

  // request operations
  localparam logic [1:0] OP_ACCUMULATE = 2'd0;
  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_UNLOAD = 2'd2;

  // memory codes of a load address
  localparam logic [1:0] MEM_INDEX = 2'd0;
  localparam logic [1:0] MEM_ACTIVATION = 2'd1;
  localparam logic [1:0] MEM_OUTGRAD = 2'd2;
  localparam logic [1:0] MEM_ACCUMULATOR = 2'd3;

  // canonical quiet NaN
  localparam logic [31:0] FP32_QNAN = 32'h7FC00000;

endpackage
