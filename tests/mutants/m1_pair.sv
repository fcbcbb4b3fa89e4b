// Lane 1 of the mutant pairing stage takes the mutant adder
module sge_fp32_add2_lane #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  if (MUTANT) begin : g_adder
    sge_fp32_add2_m1 u_add (
      .clk(clk),
      .a(a),
      .b(b),
      .sum(sum)
    );
  end else begin : g_adder
    sge_fp32_add2 u_add (
      .clk(clk),
      .a(a),
      .b(b),
      .sum(sum)
    );
  end

endmodule

// The pairing stage against its mutant, both from one common state. All registers but the lane
// sums must agree at every edge, and every output from the second edge on, once the align
// registers hold a sum of the stage's own operands.
module m1_pair (
  input  logic clk,
  output logic holds,
  output logic environment
);

  // Free inputs: left undriven here and made free in every cycle by the scripts
  logic         rst;
  logic         request_valid;
  logic [7:0]   request_column;
  logic         request_drain;
  logic [95:0]  request_products;

  logic         emit_valid [2];
  logic [7:0]   emit_column [2];
  logic         holding [2];
  logic [127:0] operand [2];
  logic         busy [2];

  sge_acc_pair u_design (
    .clk(clk),
    .rst(rst),
    .request_valid(request_valid),
    .request_column(request_column),
    .request_drain(request_drain),
    .request_products(request_products),
    .emit_valid(emit_valid[0]),
    .emit_column(emit_column[0]),
    .holding(holding[0]),
    .operand(operand[0]),
    .busy(busy[0])
  );

  sge_acc_pair_m1 u_mutant (
    .clk(clk),
    .rst(rst),
    .request_valid(request_valid),
    .request_column(request_column),
    .request_drain(request_drain),
    .request_products(request_products),
    .emit_valid(emit_valid[1]),
    .emit_column(emit_column[1]),
    .holding(holding[1]),
    .operand(operand[1]),
    .busy(busy[1])
  );

  // edges since the start, saturating at 2
  logic [1:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 1'b1;
    end
  end

  // same state in both copies
  logic same_state;
  logic same_lanes;
  logic same_outputs;

  assign same_state = (u_design.arrival_valid == u_mutant.arrival_valid)
                   && (u_design.arrival_drain == u_mutant.arrival_drain)
                   && (u_design.arrival_pairs == u_mutant.arrival_pairs)
                   && (u_design.lane_pairs == u_mutant.lane_pairs)
                   && (u_design.arrival_column == u_mutant.arrival_column)
                   && (u_design.arrival_products == u_mutant.arrival_products)
                   && (u_design.held_valid == u_mutant.held_valid)
                   && (u_design.held_closed == u_mutant.held_closed)
                   && (u_design.held_column == u_mutant.held_column)
                   && (u_design.held_products == u_mutant.held_products);

  assign same_lanes = (u_design.g_sample[0].u_add.aligned_q == u_mutant.g_sample[0].u_add.g_adder.u_add.aligned_q)
                   && (u_design.g_sample[1].u_add.aligned_q == u_mutant.g_sample[1].u_add.g_adder.u_add.aligned_q)
                   && (u_design.g_sample[2].u_add.aligned_q == u_mutant.g_sample[2].u_add.g_adder.u_add.aligned_q)
                   && (u_design.g_sample[3].u_add.aligned_q == u_mutant.g_sample[3].u_add.g_adder.u_add.aligned_q);

  assign same_outputs = (emit_valid[0] == emit_valid[1])
                     && (emit_column[0] == emit_column[1])
                     && (holding[0] == holding[1])
                     && (operand[0] == operand[1])
                     && (busy[0] == busy[1]);

  assign environment = (edges != 2'd0) || (same_state && same_lanes && same_outputs);
  assign holds = same_state && same_lanes && ((edges != 2'd2) || same_outputs);

endmodule
