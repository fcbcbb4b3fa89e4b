// Owner pairing stage: combines same-column products in arrival order ahead of the accumulate loop.
// The latest product waits in the held register until the next arrival shows whether it pairs (same
// column, and the held product opens a pair) or a drain releases it. Pairs go through the pre-adder as
// a sum and singles through the same adder with -0 as the second operand, which returns them unchanged,
// so both reach the loop two edges after they leave here.
module sge_acc_pair
  import sge_fp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         request_valid,
  input  logic [7:0]   request_column,
  input  logic         request_drain,
  input  logic [95:0]  request_products,
  output logic         emit_valid,
  output logic [7:0]   emit_column,
  output logic         holding,
  output logic [127:0] operand,
  output logic         busy
);

  // Assertions arm at the first reset, because a random start state may break
  // any invariant before it. This register feeds nothing but assertions.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  logic         arrival_valid;
  logic         arrival_drain;
  logic         arrival_pairs;
  logic [3:0]   lane_pairs;
  logic [7:0]   arrival_column;
  logic [95:0]  arrival_products;
  logic         held_valid;
  logic         held_closed;
  logic [7:0]   held_column;
  logic [95:0]  held_products;
  logic         single;
  logic         load_held;
  logic         held_valid_next;
  logic         held_closed_next;
  logic [7:0]   held_column_next;
  logic         pairs_next;

  // arrival register
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
      arrival_drain <= 1'b0;
      arrival_pairs <= 1'b0;
      lane_pairs <= 4'd0;
    end else begin
      arrival_valid <= request_valid;
      arrival_drain <= request_drain;
      arrival_pairs <= pairs_next;
      lane_pairs <= {4{pairs_next}};
    end
  end

  always_ff @(posedge clk) begin
    arrival_column <= request_column;
    arrival_products <= request_products;
  end

  // Emissions to one column are never in consecutive cycles. Every emission takes the held product.
  // After a pair or a drain release the held register is empty, so the next cycle emits nothing.
  // After a single the held register takes the arrival that did not pair, which is to another column,
  // and that is the only product the next cycle can emit. An arrival behind a drain would break this
  // and is ruled out by the top, which waits for status_acc_idle first.
  always_comb begin
    single = held_valid && !arrival_pairs && (held_closed || arrival_valid || arrival_drain);
    emit_valid = arrival_pairs || single;
    emit_column = held_column;
    load_held = arrival_valid && !arrival_pairs;
    held_valid_next = load_held || (held_valid && !emit_valid);
    held_closed_next = load_held ? arrival_drain : held_closed;
    held_column_next = load_held ? arrival_column : held_column;
  end

  // The pairing decision for the next arrival is compared a stage early and registered with it.
  assign pairs_next = request_valid && held_valid_next && !held_closed_next && (request_column == held_column_next);

  // held product
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_closed <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      held_closed <= held_closed_next;
    end
  end

  always_ff @(posedge clk) begin
    held_column <= held_column_next;
    if (load_held) begin
      held_products <= arrival_products;
    end
  end

  // Pre-adders. Each lane has its own copy of the pairing select, to keep its fan-out short.
  for (genvar s = 0; s < 4; s++) begin : g_sample
    sge_fp32_add2 u_add (
      .clk(clk),
      .a({held_products[24*s +: 24], 8'd0}),
      .b(lane_pairs[s] ? {arrival_products[24*s +: 24], 8'd0} : FP32_NEGATIVE_ZERO),
      .sum(operand[32*s +: 32])
    );
  end

  assign holding = held_valid;
  assign busy = arrival_valid || held_valid;

  // no arrival behind a drain
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    arrival_valid |-> !(held_valid && held_closed));

  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    arrival_pairs |-> arrival_valid && held_valid && (arrival_column == held_column));

endmodule
