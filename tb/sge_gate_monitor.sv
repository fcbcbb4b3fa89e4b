// Root clock gate of one slice against its ctrl_start and requests, checked on every clk edge
module sge_gate_monitor
  import sge_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic ctrl_clock_en,
  input logic ctrl_start,
  input logic req_in_valid
);

  // The slice takes ctrl_clock_en on its ungated clock, and its root gate is
  // open on edge n when ctrl_clock_en was taken high on edge n - 1. The top
  // raises the enable four cycles ahead, so a ctrl_start or request taken on
  // edge n needs ctrl_clock_en taken high on each of edges n - 4 to n - 1. The
  // gate is open in reset, and what the slice takes while its rst_n is low on
  // that edge or the one before is dropped, so those edges are not checked.
  int enable_edges = 0;
  bit rst_n_before = 1'b0;
  longint edge_count = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && rst_n_before && (ctrl_start === 1'b1 || req_in_valid === 1'b1)
        && enable_edges < 4) begin
      $error("%m: gate: %s taken on edge %0d with ctrl_clock_en high on only the %0d edges before",
             (ctrl_start === 1'b1) ? "ctrl_start" : "a request", edge_count, enable_edges);
      fail($sformatf("%m: gate: %s taken on edge %0d with ctrl_clock_en high on only the %0d edges before",
                     (ctrl_start === 1'b1) ? "ctrl_start" : "a request", edge_count, enable_edges));
    end
    enable_edges = (ctrl_clock_en === 1'b1) ? enable_edges + 1 : 0;
    rst_n_before = (rst_n === 1'b1);
    edge_count = edge_count + 1;
  end

endmodule

bind sge_slice sge_gate_monitor u_gate_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .ctrl_clock_en(ctrl_clock_en),
  .ctrl_start(ctrl_start),
  .req_in_valid(req_in_valid)
);
