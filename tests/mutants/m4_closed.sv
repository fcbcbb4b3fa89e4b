// Slice 0's replay, and slice 2's replay beside its survivor 4 copy, each behind its slice's control
// unit under the real issue and clock control: the AND of ready bits must not change
module m4_closed
  import sge_pkg::*;
(
  input  logic                        clk,
  output logic                        environment,
  output logic                        ready_same,
  output logic                        ready_read_same,
  output logic                        read_after_reset,
  output logic                        issue_rule,
  output logic                        reset_takes,
  output logic                        units_same,
  output logic                        invariants,
  output logic [5:0]                  reached,
  // Free inputs: left open by the wrapper and made free in every step by the script
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic [10:0]                 entries,
  input  logic [6:0]                  rows,
  input  logic                        link_busy,
  input  logic [SGE_SLICES-1:0]       ready_free,
  input  logic [SGE_SLICES-1:0]       status_acc_idle,
  input  logic                        group_leave,
  input  logic                        beat_sent,
  input  logic                        last_beat,
  input  logic [1:0]                  load_valid,
  input  logic [1:0][1:0]             load_mem,
  input  logic [1:0][8:0]             load_addr,
  input  logic [1:0][63:0]            load_data
);

  logic                  core_rst;
  logic [SGE_SLICES-1:0] slice_rst_n;
  logic                  clock_en;
  logic                  clocks_ready;
  logic                  layer_active;
  logic                  ctrl_start;
  logic                  ctrl_issue_en;
  logic [10:0]           ctrl_entries;
  logic [6:0]            ctrl_rows;
  logic [SGE_SLICES-1:0] status_ready;
  logic                  slice0_clk;
  logic                  slice0_rst;
  logic                  slice0_start;
  logic                  slice0_issue;
  logic [10:0]           slice0_entries;
  logic [6:0]            slice0_rows;
  logic                  slice2_clk;
  logic                  slice2_rst;
  logic                  slice2_start;
  logic                  slice2_issue;
  logic [10:0]           slice2_entries;
  logic [6:0]            slice2_rows;
  logic                  ready_slice0;
  logic                  ready_shadow;
  logic                  ready_mutant;

  sge_reset_ctrl u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst(core_rst),
    .slice_rst_n(slice_rst_n)
  );

  sge_clock_ctrl u_clock (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .layer_active(layer_active),
    .link_busy(link_busy),
    .clock_en(clock_en),
    .clocks_ready(clocks_ready),
    .xbar_clk(),
    .gather_clk(),
    .wgrad_clk()
  );

  sge_issue_ctrl u_issue (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .start(start),
    .entries(entries),
    .rows(rows),
    .clocks_ready(clocks_ready),
    .status_ready(status_ready),
    .status_acc_idle(status_acc_idle),
    .group_leave(group_leave),
    .beat_sent(beat_sent),
    .last_beat(last_beat),
    .layer_active(layer_active),
    .layer_end(),
    .stall(),
    .ctrl_start(ctrl_start),
    .ctrl_issue_en(ctrl_issue_en),
    .ctrl_drain(),
    .ctrl_entries(ctrl_entries),
    .ctrl_rows(ctrl_rows)
  );

  // Slice control units
  sge_slice_ctrl u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .ctrl_clock_en(clock_en),
    .ctrl_start(ctrl_start),
    .ctrl_issue_en(ctrl_issue_en),
    .ctrl_entries(ctrl_entries),
    .ctrl_rows(ctrl_rows),
    .gated_clk(slice0_clk),
    .rst(slice0_rst),
    .start(slice0_start),
    .issue(slice0_issue),
    .entries(slice0_entries),
    .rows(slice0_rows)
  );

  sge_slice_ctrl u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .ctrl_clock_en(clock_en),
    .ctrl_start(ctrl_start),
    .ctrl_issue_en(ctrl_issue_en),
    .ctrl_entries(ctrl_entries),
    .ctrl_rows(ctrl_rows),
    .gated_clk(slice2_clk),
    .rst(slice2_rst),
    .start(slice2_start),
    .issue(slice2_issue),
    .entries(slice2_entries),
    .rows(slice2_rows)
  );

  // Replays
  // Slice 2's shadow and mutant take the same loads. Each macro's read data is free on its own.
  sge_replay u_replay0 (
    .clk(slice0_clk),
    .rst(slice0_rst),
    .start(slice0_start),
    .issue(slice0_issue),
    .entries(slice0_entries),
    .rows(slice0_rows),
    .load_valid(load_valid[0]),
    .load_mem(load_mem[0]),
    .load_addr(load_addr[0]),
    .load_data(load_data[0]),
    .req_out_valid(),
    .req_out_owner(),
    .req_out_column(),
    .req_out_weight(),
    .req_out_grad(),
    .slot_valid(),
    .slot_null(),
    .slot_row(),
    .status_ready(ready_slice0)
  );

  sge_replay u_replay2 (
    .clk(slice2_clk),
    .rst(slice2_rst),
    .start(slice2_start),
    .issue(slice2_issue),
    .entries(slice2_entries),
    .rows(slice2_rows),
    .load_valid(load_valid[1]),
    .load_mem(load_mem[1]),
    .load_addr(load_addr[1]),
    .load_data(load_data[1]),
    .req_out_valid(),
    .req_out_owner(),
    .req_out_column(),
    .req_out_weight(),
    .req_out_grad(),
    .slot_valid(),
    .slot_null(),
    .slot_row(),
    .status_ready(ready_shadow)
  );

  sge_replay_m4 u_mutant2 (
    .clk(slice2_clk),
    .rst(slice2_rst),
    .start(slice2_start),
    .issue(slice2_issue),
    .entries(slice2_entries),
    .rows(slice2_rows),
    .load_valid(load_valid[1]),
    .load_mem(load_mem[1]),
    .load_addr(load_addr[1]),
    .load_data(load_data[1]),
    .req_out_valid(),
    .req_out_owner(),
    .req_out_column(),
    .req_out_weight(),
    .req_out_grad(),
    .slot_valid(),
    .slot_null(),
    .slot_row(),
    .status_ready(ready_mutant)
  );

  // Ready bits as the issue control sees them
  // The control leaves slice 0 out of the AND, so nothing holds the mutant's early bit back.
  logic ready_kept;

`ifdef CONTROL
  assign ready_kept = 1'b1;
`else
  assign ready_kept = ready_slice0;
`endif

  assign status_ready = {ready_free[7:3], ready_mutant, ready_free[1], ready_kept};

  // Power-up and reset history
  logic [2:0] cycle = '0;
  logic       reset_seen = 1'b0;
  logic       slice0_reset_seen = 1'b0;
  logic       slice2_reset_seen = 1'b0;
  logic       slices_reset;
  logic       slice0_reset_taken = 1'b0;
  logic       slice2_reset_taken = 1'b0;

  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 1'b1;
    end
    if (core_rst && (cycle >= 3'd2)) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge slice0_clk) begin
    slice0_reset_taken <= slice0_rst;
    if (slice0_rst && reset_seen) begin
      slice0_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge slice2_clk) begin
    slice2_reset_taken <= slice2_rst;
    if (slice2_rst && reset_seen) begin
      slice2_reset_seen <= 1'b1;
    end
  end

  assign slices_reset = slice0_reset_seen && slice2_reset_seen;

  // The first edges come with rst_n low, so every register has been reset once. Checks begin
  // after a core reset that came from rst_n, not from the synchronizer's power-up value.
  assign environment = (cycle >= 3'd3) || !rst_n;

  // The property
  assign ready_same = !slices_reset
                   || ((&{ready_free[7:3], ready_mutant, ready_free[1], ready_kept})
                       == (&{ready_free[7:3], ready_shadow, ready_free[1], ready_kept}));

  // State codes follow the order of sge_issue_ctrl's state_t.
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_CLOCKS = 3'd1;
  localparam logic [2:0] STATE_PRIME = 3'd2;
  localparam logic [2:0] STATE_ISSUE = 3'd3;
  localparam logic [2:0] STATE_FINISH = 3'd4;

  // The AND that the issue control reads in PRIME, against the same AND taken with the shadow
  logic ready_shadow_q;

  always_ff @(posedge clk) begin
    ready_shadow_q <= &{ready_free[7:3], ready_shadow, ready_free[1], ready_kept};
  end

  assign ready_read_same = !slices_reset || (u_issue.state != STATE_PRIME) || !u_issue.settled
                        || ((&u_issue.ready_q) == ready_shadow_q);

  // Before the slices are reset the issue control does not read the ready bits.
  assign read_after_reset = !reset_seen || slices_reset
                         || (u_issue.state == STATE_IDLE) || (u_issue.state == STATE_CLOCKS);

  // The replay's own issue_while_ready rule, which m4_lockstep assumes
  assign issue_rule = !slices_reset || !slice0_issue
                   || u_replay0.primed && !u_replay0.layer_done && !slice0_start;

  // From the first slice edge in reset on, both control units pass the same edges and hold
  // the same registers.
  assign units_same = !slices_reset
                   || (slice2_clk == slice0_clk) && (slice2_rst == slice0_rst)
                      && (u_slice2.clock_en_q == u_slice0.clock_en_q)
                      && (slice2_start == slice0_start) && (slice2_issue == slice0_issue)
                      && (slice2_entries == slice0_entries) && (slice2_rows == slice0_rows);

  // A slice edge taken in reset leaves every replay in its reset state.
  function automatic logic replay_reset(logic [10:0] pointer, logic read_valid, logic primed,
                                        logic ready, logic [1:0] count, logic fetch_pending);
    return (pointer == '1) && !read_valid && !primed && !ready && (count == '0) && !fetch_pending;
  endfunction

  assign reset_takes = (!slice0_reset_taken
                     || replay_reset(u_replay0.entry_pointer, u_replay0.read_valid, u_replay0.primed,
                                     ready_slice0, u_replay0.u_row_queue.count,
                                     u_replay0.u_row_queue.fetch_pending))
                    && (!slice2_reset_taken
                        || replay_reset(u_replay2.entry_pointer, u_replay2.read_valid, u_replay2.primed,
                                       ready_shadow, u_replay2.u_row_queue.count,
                                       u_replay2.u_row_queue.fetch_pending)
                       && replay_reset(u_mutant2.entry_pointer, u_mutant2.read_valid, u_mutant2.primed,
                                       ready_mutant, u_mutant2.u_row_queue.count,
                                       u_mutant2.u_row_queue.fetch_pending));

  // ctrl_clock_en at the last four edges, newest in bit 0
  logic [3:0] enable_history = '0;

  always_ff @(posedge clk) begin
    enable_history <= {enable_history[2:0], clock_en};
  end

  // Edges since ctrl_start was raised, held at 7
  logic [2:0] start_age = '0;

  always_ff @(posedge clk) begin
    if (u_issue.layer_begin) begin
      start_age <= '0;
    end else if (start_age != '1) begin
      start_age <= start_age + 1'b1;
    end
  end

  // Layer state
  logic running;
  logic issuing;
  logic clocks_settled;

  assign running = (u_issue.state == STATE_PRIME)
                || (u_issue.state == STATE_ISSUE)
                || (u_issue.state == STATE_FINISH);
  assign issuing = (u_issue.state == STATE_ISSUE) || (u_issue.state == STATE_FINISH);
  assign clocks_settled = clock_en && (u_clock.on_count == 3'd4);

  // Entries that slice 0 can still read, against issues still to reach it
  logic [11:0] entries_left;
  logic [11:0] issues_pending;

  assign entries_left = u_replay0.layer_done ? 12'd0 : 12'(u_replay0.entry_pointer[9:0]) + 12'd1;
  assign issues_pending = ((u_issue.state == STATE_ISSUE) ? 12'(u_issue.slots_left) : 12'd0)
                        + 12'(ctrl_issue_en) + 12'(slice0_issue);

  // Invariants that carry the induction, one term a bit
  logic [8:0]  clock_terms;
  logic [9:0]  layer_terms;
  logic [11:0] issue_terms;
  logic [7:0]  lockstep_terms;

  assign clock_terms = {
    clock_en || (u_clock.hold_count == '0),
    u_clock.on_count <= 3'd4,
    (u_clock.on_count < 3'd1) || enable_history[0],
    (u_clock.on_count < 3'd2) || (&enable_history[1:0]),
    (u_clock.on_count < 3'd3) || (&enable_history[2:0]),
    (u_clock.on_count < 3'd4) || (&enable_history[3:0]),
    u_slice0.clock_en_q == enable_history[0],
    !clock_en || slice_rst_n[0],
    !enable_history[0] || !slice0_rst
  };

  assign layer_terms = {
    u_issue.state <= STATE_FINISH,
    !running || clocks_settled,
    !ctrl_start || (u_issue.state == STATE_PRIME) && (start_age == '0),
    !ctrl_issue_en || issuing,
    (u_issue.state != STATE_PRIME) || (u_issue.slots_left == ctrl_entries)
                                      && (u_issue.settle_count <= start_age),
    !issuing || (start_age >= 3'd4),
    (u_issue.state != STATE_ISSUE) || (u_issue.slots_left != '0),
    (u_issue.state != STATE_FINISH) || (u_issue.slots_left == '0),
    !running || (slice0_entries == ctrl_entries),
    slices_reset || ((!slice_rst_n[0] || slice0_rst) && !running && !ctrl_start && !ctrl_issue_en)
  };

  assign issue_terms = {
    !slice0_start || (u_issue.state == STATE_PRIME) && (start_age == 3'd1) || !slice_rst_n[0],
    !slice0_issue || issuing || (u_issue.state == STATE_IDLE),
    !(slice0_start && slice0_issue),
    !slice0_start || u_slice0.clock_en_q,
    !slice0_issue || u_slice0.clock_en_q,
    !slice0_issue || u_replay0.primed,
    !ctrl_issue_en || u_replay0.primed,
    !issuing || u_replay0.primed,
    issues_pending <= entries_left,
    (u_issue.state != STATE_PRIME) || (start_age < 3'd2)
      || (u_replay0.entry_pointer == ctrl_entries - 11'd1) && !slice0_start,
    (u_issue.state != STATE_PRIME) || (start_age < 3'd3) || !u_issue.ready_q[0]
      || u_replay0.primed && !u_replay0.layer_done,
    !ready_slice0 || u_replay0.primed && !u_replay0.layer_done
  };

  // Slice 0, the shadow and the mutant run in lockstep, the row queues too until primed
  assign lockstep_terms = {
    (u_replay0.entry_pointer == u_replay2.entry_pointer)
      && (u_replay2.entry_pointer == u_mutant2.entry_pointer),
    (u_replay0.read_valid == u_replay2.read_valid) && (u_replay2.read_valid == u_mutant2.read_valid),
    (u_replay0.primed == u_replay2.primed) && (u_replay2.primed == u_mutant2.primed),
    u_replay0.primed
      || (u_replay0.u_row_queue.count == u_replay2.u_row_queue.count)
         && (u_replay2.u_row_queue.count == u_mutant2.u_row_queue.count),
    u_replay0.primed
      || (u_replay0.u_row_queue.fetch_pending == u_replay2.u_row_queue.fetch_pending)
         && (u_replay2.u_row_queue.fetch_pending == u_mutant2.u_row_queue.fetch_pending),
    !u_replay0.read_valid || u_replay0.primed,
    ready_slice0 == ready_shadow,
    !ready_shadow || ready_mutant
  };

  assign invariants = (reset_seen || !slice0_reset_seen && !slice2_reset_seen)
                   && (!reset_seen || (&clock_terms) && (&layer_terms)
                      && (!slices_reset || (&issue_terms) && (&lockstep_terms)));

  // Events for the cover run
  assign reached = {6{slices_reset}} & {
    slice0_reset_taken && slice2_reset_taken,
    u_replay0.u_row_queue.count != u_replay2.u_row_queue.count,
    ready_mutant && !ready_shadow,
    (u_issue.state == STATE_PRIME) && u_issue.settled && (&u_issue.ready_q),
    slice0_issue && !slice0_rst,
    (u_issue.state == STATE_FINISH) && u_issue.layer_end
  };

endmodule
