// Port contract of one slice partition, checked on every clk edge
module sge_slice_monitor
  import sge_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        req_out_valid,
  input logic        req_in_valid,
  input logic [1:0]  req_in_op,
  input logic [10:0] req_in_addr,
  input logic        gather_out_valid,
  input logic        grad_valid,
  input logic        ctrl_start,
  input logic        ctrl_issue_en,
  input logic        ctrl_drain,
  input logic [10:0] ctrl_entries,
  input logic        status_ready,
  input logic        status_acc_idle
);

  // Every register below is loaded from the values sampled on edge n, so a
  // check on edge n + 1 sees [0] as edge n, [1] as edge n - 1 and so on.
  logic [3:0]  reset_history;
  logic [2:0]  return_history;
  logic        in_reset;
  logic        accumulate;

  // ctrl_start to status_ready
  logic        started;
  logic [2:0]  start_age;
  logic [10:0] issues_left;
  logic        last_issued;
  logic        issues_done;

  // products in the pairing stage and the accumulate loop
  logic        held;
  logic        held_closed;
  logic [7:0]  held_column;
  logic        held_age;
  logic [2:0]  loop_left;

  // A request captured while the slice's own reset register is still set is
  // dropped, so the slice counts as in reset one edge after rst_n rises too.
  assign in_reset = !rst_n || !reset_history[0];
  assign accumulate = req_in_valid && req_in_op == OP_ACCUMULATE;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_n};
    return_history <= {return_history[1:0], req_in_valid && (req_in_op == OP_ACCUMULATE || req_in_op == OP_UNLOAD)};
  end

  // layer progress
  always_ff @(posedge clk) begin
    if (in_reset) begin
      started <= 1'b0;
      start_age <= '0;
      issues_left <= '0;
      last_issued <= 1'b0;
      issues_done <= 1'b0;
    end else if (ctrl_start) begin
      started <= 1'b1;
      start_age <= '0;
      issues_left <= ctrl_entries;
      last_issued <= 1'b0;
      issues_done <= 1'b0;
    end else begin
      if (start_age != 3'd7) begin
        start_age <= start_age + 3'd1;
      end
      if (ctrl_issue_en && issues_left != '0) begin
        issues_left <= issues_left - 11'd1;
        last_issued <= issues_left == 11'd1;
      end
      issues_done <= last_issued;
    end
  end

  // Products follow the owner's pairing order. A held product leaves with the
  // next accumulate (as a pair if that one is to its column), with a drain, or
  // one edge after arriving with the drain itself. The loop then stays busy
  // for six more edges.
  always_ff @(posedge clk) begin
    if (in_reset) begin
      held <= 1'b0;
      held_closed <= 1'b0;
      held_age <= 1'b0;
      loop_left <= '0;
    end else begin
      held_age <= 1'b1;
      loop_left <= (loop_left != '0) ? loop_left - 3'd1 : '0;
      if (held && held_closed) begin
        held <= 1'b0;
        loop_left <= 3'd6;
      end else if (accumulate) begin
        if (held) begin
          loop_left <= 3'd6;
        end
        if (held && req_in_addr[7:0] == held_column) begin
          held <= 1'b0;
        end else begin
          held <= 1'b1;
          held_closed <= ctrl_drain;
          held_column <= req_in_addr[7:0];
          held_age <= 1'b0;
        end
      end else if (ctrl_drain && held) begin
        held <= 1'b0;
        loop_left <= 3'd6;
      end
    end
  end

  // expected outputs
  logic reset_outputs;
  logic checking;
  logic return_due;
  logic primed;
  logic in_flight;

  assign reset_outputs = !reset_history[1];
  assign checking = reset_history[0] && reset_history[1];
  assign return_due = return_history[2] && reset_history[2] && reset_history[3];
  assign primed = started && start_age >= 3'd6;
  assign in_flight = (held && held_age) || loop_left != '0;

  // reset
  reset_req_out: assert property (@(posedge clk) !(reset_outputs && req_out_valid))
    else $error("%m: reset: req_out_valid high");
  reset_gather: assert property (@(posedge clk) !(reset_outputs && gather_out_valid))
    else $error("%m: reset: gather_out_valid high");
  reset_grad: assert property (@(posedge clk) !(reset_outputs && grad_valid))
    else $error("%m: reset: grad_valid high");
  reset_ready: assert property (@(posedge clk) !(reset_outputs && status_ready))
    else $error("%m: reset: status_ready high");
  reset_acc_idle: assert property (@(posedge clk) !(reset_outputs && !status_acc_idle))
    else $error("%m: reset: status_acc_idle low");

  // gather return
  gather_missing: assert property (@(posedge clk) !(checking && return_due && !gather_out_valid))
    else $error("%m: gather: no gather_out_valid three edges after an accumulate or unload");
  gather_extra: assert property (@(posedge clk) !(checking && !return_due && gather_out_valid))
    else $error("%m: gather: gather_out_valid without an accumulate or unload three edges before");

  // status_ready
  ready_early: assert property (@(posedge clk) !(checking && status_ready && !primed))
    else $error("%m: ready: status_ready high before the slice is primed");
  ready_missing: assert property (@(posedge clk) !(checking && !status_ready && primed && !issues_done))
    else $error("%m: ready: status_ready low while primed");
  ready_after_layer: assert property (@(posedge clk) !(checking && status_ready && primed && issues_done))
    else $error("%m: ready: status_ready high after the last issue");

  // status_acc_idle
  acc_idle_early: assert property (@(posedge clk) !(checking && status_acc_idle && in_flight))
    else $error("%m: acc_idle: status_acc_idle high with an accumulate in flight");
  acc_idle_late: assert property (@(posedge clk) !(checking && !status_acc_idle && !in_flight))
    else $error("%m: acc_idle: status_acc_idle low with no accumulate in flight");

endmodule

bind sge_slice sge_slice_monitor u_port_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .req_out_valid(req_out_valid),
  .req_in_valid(req_in_valid),
  .req_in_op(req_in_op),
  .req_in_addr(req_in_addr),
  .gather_out_valid(gather_out_valid),
  .grad_valid(grad_valid),
  .ctrl_start(ctrl_start),
  .ctrl_issue_en(ctrl_issue_en),
  .ctrl_drain(ctrl_drain),
  .ctrl_entries(ctrl_entries),
  .status_ready(status_ready),
  .status_acc_idle(status_acc_idle)
);
