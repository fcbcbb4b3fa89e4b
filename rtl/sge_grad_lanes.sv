// Weight-gradient lanes: (g0*a0 + g1*a1) + (g2*a2 + g3*a3), five edges from input to result
module sge_grad_lanes (
  input  logic        clk,
  input  logic        rst,
  input  logic        lane_valid,
  input  logic        lane_null,
  input  logic [63:0] lane_row,
  input  logic [63:0] lane_activation,
  output logic        result_valid,
  output logic        result_null,
  output logic [31:0] result
);

  localparam int STAGES = 5;

  logic [31:0]       product [4];
  logic [31:0]       product_q [4];
  logic [31:0]       sum_low;
  logic [31:0]       sum_high;
  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0] null_pipe;

  // products
  for (genvar s = 0; s < 4; s++) begin : g_sample
    sge_bf16_mul u_mul (
      .a(lane_row[16*s+:16]),
      .b(lane_activation[16*s+:16]),
      .product(product[s])
    );

    always_ff @(posedge clk) begin
      product_q[s] <= product[s];
    end
  end

  // adder tree
  sge_fp32_add2 u_add_low (
    .clk(clk),
    .a(product_q[0]),
    .b(product_q[1]),
    .sum(sum_low)
  );

  sge_fp32_add2 u_add_high (
    .clk(clk),
    .a(product_q[2]),
    .b(product_q[3]),
    .sum(sum_high)
  );

  sge_fp32_add2 u_add_final (
    .clk(clk),
    .a(sum_low),
    .b(sum_high),
    .sum(result)
  );

  // valid and null alongside
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    null_pipe <= {null_pipe[STAGES-2:0], lane_null};
  end

  assign result_valid = valid_pipe[STAGES-1];
  assign result_null = null_pipe[STAGES-1];

endmodule
