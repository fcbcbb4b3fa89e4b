// Slice partition: requester (replay, outstanding queue, gradient lanes and buffer) and owner
module sge_slice #(
  parameter int LANES = sge_pkg::SGE_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Scan chains are stitched in the layout; scan_in has no load until then.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  output logic        req_out_valid,
  output logic [2:0]  req_out_owner,
  output logic [7:0]  req_out_column,
  output logic [15:0] req_out_weight,
  output logic [63:0] req_out_grad,
  input  logic        req_in_valid,
  input  logic [1:0]  req_in_op,
  input  logic [10:0] req_in_addr,
  input  logic [15:0] req_in_weight,
  input  logic [63:0] req_in_data,
  output logic        gather_out_valid,
  output logic [63:0] gather_out_data,
  input  logic        gather_in_valid,
  input  logic [63:0] gather_in_data,
  output logic        grad_valid,
  output logic        grad_null,
  output logic [31:0] grad_data,
  input  logic        grad_credit,
  input  logic        ctrl_clock_en,
  input  logic        ctrl_start,
  input  logic        ctrl_issue_en,
  input  logic        ctrl_drain,
  input  logic [10:0] ctrl_entries,
  input  logic [6:0]  ctrl_rows,
  output logic        status_ready,
  output logic        status_acc_idle
);

  logic        gated_clk;
  logic        rst;
  logic        start;
  logic        issue;
  logic [10:0] entries;
  logic [6:0]  rows;
  logic        load_valid;
  logic [1:0]  load_mem;
  logic [8:0]  load_addr;
  logic [63:0] load_data;
  logic        slot_valid;
  logic        slot_null;
  logic [63:0] slot_row;
  logic        lane_valid;
  logic        lane_null;
  logic [63:0] lane_row;
  logic [63:0] lane_activation;
  logic        result_valid;
  logic        result_null;
  logic [31:0] result;

  assign scan_out = '0;

  sge_slice_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ctrl_clock_en(ctrl_clock_en),
    .ctrl_start(ctrl_start),
    .ctrl_issue_en(ctrl_issue_en),
    .ctrl_entries(ctrl_entries),
    .ctrl_rows(ctrl_rows),
    .gated_clk(gated_clk),
    .rst(rst),
    .start(start),
    .issue(issue),
    .entries(entries),
    .rows(rows)
  );

  // requester
  sge_replay u_replay (
    .clk(gated_clk),
    .rst(rst),
    .start(start),
    .issue(issue),
    .entries(entries),
    .rows(rows),
    .load_valid(load_valid),
    .load_mem(load_mem),
    .load_addr(load_addr),
    .load_data(load_data),
    .req_out_valid(req_out_valid),
    .req_out_owner(req_out_owner),
    .req_out_column(req_out_column),
    .req_out_weight(req_out_weight),
    .req_out_grad(req_out_grad),
    .slot_valid(slot_valid),
    .slot_null(slot_null),
    .slot_row(slot_row),
    .status_ready(status_ready)
  );

  sge_outstanding u_outstanding (
    .clk(gated_clk),
    .rst(rst),
    .slot_valid(slot_valid),
    .slot_null(slot_null),
    .slot_row(slot_row),
    .gather_in_valid(gather_in_valid),
    .gather_in_data(gather_in_data),
    .lane_valid(lane_valid),
    .lane_null(lane_null),
    .lane_row(lane_row),
    .lane_activation(lane_activation)
  );

  sge_grad_lanes u_lanes (
    .clk(gated_clk),
    .rst(rst),
    .lane_valid(lane_valid),
    .lane_null(lane_null),
    .lane_row(lane_row),
    .lane_activation(lane_activation),
    .result_valid(result_valid),
    .result_null(result_null),
    .result(result)
  );

  sge_grad_buffer u_grad_buffer (
    .clk(gated_clk),
    .rst(rst),
    .start(start),
    .result_valid(result_valid),
    .result_null(result_null),
    .result(result),
    .grad_credit(grad_credit),
    .grad_valid(grad_valid),
    .grad_null(grad_null),
    .grad_data(grad_data)
  );

  // owner
  sge_owner u_owner (
    .clk(gated_clk),
    .rst(rst),
    .req_in_valid(req_in_valid),
    .req_in_op(req_in_op),
    .req_in_addr(req_in_addr),
    .req_in_weight(req_in_weight),
    .req_in_data(req_in_data),
    .ctrl_drain(ctrl_drain),
    .gather_out_valid(gather_out_valid),
    .gather_out_data(gather_out_data),
    .status_acc_idle(status_acc_idle),
    .load_valid(load_valid),
    .load_mem(load_mem),
    .load_addr(load_addr),
    .load_data(load_data)
  );

  // Only the eight-lane slice is built.
  lanes_built: assert property (@(posedge gated_clk) LANES == 8);

endmodule
