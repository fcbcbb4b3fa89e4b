// Slice 2's owner, original and with the pairing stage's busy stuck at 0, behind one slice control
// unit and its real root gate, against a count of open edges since the slice took a drain
module m5_owner
  import sge_pkg::*;
(
  input  logic        clk,
  output logic        holds,
  output logic        environment,
  // Free inputs: left open by the wrapper and made free in every step by the scripts
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctrl_clock_en,
  input  logic        req_in_valid,
  input  logic [1:0]  req_in_op,
  input  logic [10:0] req_in_addr,
  input  logic [15:0] req_in_weight,
  input  logic [63:0] req_in_data,
  input  logic        ctrl_drain
);

`ifdef CONTROL
  localparam int WINDOW = 3;
`else
  localparam int WINDOW = 4;
`endif

  logic        gated_clk;
  logic        slice_rst;
  logic        start;
  logic        issue;
  logic [10:0] entries;
  logic [6:0]  rows;
  logic        idle_original;
  logic        idle_mutant;

  sge_slice_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ctrl_clock_en(ctrl_clock_en),
    .ctrl_start(1'b0),
    .ctrl_issue_en(1'b0),
    .ctrl_entries(11'd0),
    .ctrl_rows(7'd0),
    .gated_clk(gated_clk),
    .rst(slice_rst),
    .start(start),
    .issue(issue),
    .entries(entries),
    .rows(rows)
  );

  // The script points u_mutant at a copy of sge_owner whose pairing stage has busy tied to 0.
  sge_owner u_original (
    .clk(gated_clk),
    .rst(slice_rst),
    .req_in_valid(req_in_valid),
    .req_in_op(req_in_op),
    .req_in_addr(req_in_addr),
    .req_in_weight(req_in_weight),
    .req_in_data(req_in_data),
    .ctrl_drain(ctrl_drain),
    .gather_out_valid(),
    .gather_out_data(),
    .status_acc_idle(idle_original),
    .load_valid(),
    .load_mem(),
    .load_addr(),
    .load_data()
  );

  sge_owner u_mutant (
    .clk(gated_clk),
    .rst(slice_rst),
    .req_in_valid(req_in_valid),
    .req_in_op(req_in_op),
    .req_in_addr(req_in_addr),
    .req_in_weight(req_in_weight),
    .req_in_data(req_in_data),
    .ctrl_drain(ctrl_drain),
    .gather_out_valid(),
    .gather_out_data(),
    .status_acc_idle(idle_mutant),
    .load_valid(),
    .load_mem(),
    .load_addr(),
    .load_data()
  );

  // Drain window at the slice's ports
  // An input is taken on an edge that the root gate passes, and dropped while the slice is in reset.
  // The count stops while the gate is shut, because the owner stops with it.
  logic       gate_open;
  logic       drained;
  logic [2:0] since_drain;
  logic [2:0] cycle = '0;

  assign gate_open = u_ctrl.clock_en_q || slice_rst || scan_en;

  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 1'b1;
    end
    if (gate_open) begin
      if (slice_rst) begin
        drained <= 1'b0;
      end else if (ctrl_drain) begin
        drained <= 1'b1;
        since_drain <= '0;
      end else if (req_in_valid && (req_in_op == OP_ACCUMULATE)) begin
        drained <= 1'b0;
      end else if (since_drain != '1) begin
        since_drain <= since_drain + 1'b1;
      end
    end
  end

  assign environment = (cycle >= 3'd3) || !rst_n;

  // same state in both owners
  logic lockstep;

  assign lockstep = (u_original.request_valid == u_mutant.request_valid)
                 && (u_original.request_drain == u_mutant.request_drain)
                 && (u_original.request_op == u_mutant.request_op)
                 && (u_original.request_address[7:0] == u_mutant.request_address[7:0])
                 && (u_original.u_pair.arrival_valid == u_mutant.u_pair.arrival_valid)
                 && (u_original.u_pair.arrival_drain == u_mutant.u_pair.arrival_drain)
                 && (u_original.u_pair.arrival_pairs == u_mutant.u_pair.arrival_pairs)
                 && (u_original.u_pair.arrival_column == u_mutant.u_pair.arrival_column)
                 && (u_original.u_pair.held_valid == u_mutant.u_pair.held_valid)
                 && (u_original.u_pair.held_closed == u_mutant.u_pair.held_closed)
                 && (!u_original.u_pair.held_valid || (u_original.u_pair.held_column == u_mutant.u_pair.held_column))
                 && (u_original.u_loop.fetch_valid == u_mutant.u_loop.fetch_valid)
                 && (u_original.u_loop.align_valid == u_mutant.u_loop.align_valid)
                 && (u_original.u_loop.norm_valid == u_mutant.u_loop.norm_valid);

  // Pairing stage after a drain with no accumulate behind it
  logic accumulate_waiting;
  logic emptied;

  assign accumulate_waiting = u_original.request_valid && (u_original.request_op == OP_ACCUMULATE);

  assign emptied = !drained
                || ((since_drain != 3'd0) || u_original.request_drain)
                && ((since_drain == 3'd0) || !accumulate_waiting)
                && ((since_drain != 3'd1) || u_original.u_pair.arrival_drain)
                && ((since_drain < 3'd2) || !u_original.u_pair.arrival_valid)
                && ((since_drain != 3'd2) || !u_original.u_pair.held_valid || u_original.u_pair.held_closed)
                && ((since_drain < 3'd3) || !u_original.u_pair.held_valid);

  assign holds = (cycle < 3'd5)
              || lockstep && emptied
                 && ((idle_original == idle_mutant) || !drained || (since_drain < 3'(WINDOW)));

endmodule
