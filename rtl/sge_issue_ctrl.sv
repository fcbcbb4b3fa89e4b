// Layer control: start, issue enable, drain and layer end.
// After START the layer waits for the clocks, pulses ctrl_start and waits
// until every slice is ready. It then raises ctrl_issue_en once for each of
// the ENTRIES slots, holding it while the crossbar group credit or the
// gradient credit is used up, and pulses ctrl_drain with the last group's
// grants. The layer ends once the last beat has left and every slice has
// reported its accumulate pipeline idle after the drain.
module sge_issue_ctrl
  import sge_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [10:0]           entries,
  input  logic [6:0]            rows,
  input  logic                  clocks_ready,
  input  logic [SGE_SLICES-1:0] status_ready,
  input  logic [SGE_SLICES-1:0] status_acc_idle,
  input  logic                  group_leave,
  input  logic                  beat_sent,
  input  logic                  last_beat,
  output logic                  layer_active,
  output logic                  layer_end,
  output logic                  stall,
  output logic                  ctrl_start,
  output logic                  ctrl_issue_en,
  output logic                  ctrl_drain,
  output logic [10:0]           ctrl_entries,
  output logic [6:0]            ctrl_rows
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

  // Cycles from ctrl_start before status_ready is trusted, and from
  // ctrl_drain before status_acc_idle is; both cover the slice and top
  // port registers.
  localparam int SETTLE_CYCLES = 4;

  localparam int GROUP_COUNT_BITS = $clog2(SGE_XBAR_GROUPS + 1);
  localparam int GRAD_COUNT_BITS = $clog2(SGE_GRAD_LIMIT + 1);
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLOCKS,
    STATE_PRIME,
    STATE_ISSUE,
    STATE_FINISH
  } state_t;

  state_t                      state;
  logic [SGE_SLICES-1:0]       ready_q;
  logic [SGE_SLICES-1:0]       acc_idle_q;
  logic [SETTLE_BITS-1:0]      settle_count;
  logic                        settled;
  logic                        settle_restart;
  logic                        layer_begin;
  logic [10:0]                 slots_left;
  logic [10:0]                 groups_left;
  logic [GROUP_COUNT_BITS-1:0] groups_in_flight;
  logic [GRAD_COUNT_BITS-1:0]  grads_in_flight;
  logic                        paced;
  logic                        credit_ok;
  logic                        issue;
  logic                        last_group;
  logic                        drain_seen;
  logic                        beats_done;
  logic                        settings_moved;
  logic                        settings_clk;
  logic                        slots_clk;
  logic                        groups_clk;

  // Slice status registers
  always_ff @(posedge clk) begin
    ready_q <= status_ready;
    acc_idle_q <= status_acc_idle;
  end

  // Issue decision
  assign paced = (SGE_LANES == 4) && ctrl_issue_en;
  assign credit_ok = (groups_in_flight < GROUP_COUNT_BITS'(SGE_XBAR_GROUPS))
                  && (grads_in_flight < GRAD_COUNT_BITS'(SGE_GRAD_LIMIT));
  assign issue = (state == STATE_ISSUE) && !paced && credit_ok;
  assign stall = (state == STATE_ISSUE) && !paced && !credit_ok;

  assign settled = (settle_count == SETTLE_BITS'(SETTLE_CYCLES));
  assign last_group = group_leave && (groups_left == 11'd1);
  assign layer_active = (state != STATE_IDLE);
  assign layer_end = (state == STATE_FINISH) && drain_seen && settled && (&acc_idle_q) && beats_done;

  // Layer sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      ctrl_start <= 1'b0;
    end else begin
      ctrl_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_CLOCKS;
          end
        end
        STATE_CLOCKS: begin
          if (layer_begin) begin
            ctrl_start <= 1'b1;
            state <= STATE_PRIME;
          end
        end
        STATE_PRIME: begin
          if (settled && (&ready_q)) begin
            state <= STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          if (issue && (slots_left == 11'd1)) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (layer_end) begin
            state <= STATE_IDLE;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Settings held for the layer
  // They follow ENTRIES and ROWS while no layer runs and freeze on the START
  // edge, so start itself loads only the state register. In idle they would
  // load the same value on every edge, so their gate opens only on an edge
  // that changes them. The gated registers keep their own load conditions,
  // so an edge that a gate passes for reset or scan shift does no more than
  // the free-running clock did.
  assign settings_moved = (state == STATE_IDLE) && ({ctrl_entries, ctrl_rows} != {entries, rows});

  sge_clock_gate u_settings_gate (
    .clk(clk),
    .enable(rst || settings_moved),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      ctrl_entries <= '0;
      ctrl_rows <= '0;
    end else if (state == STATE_IDLE) begin
      ctrl_entries <= entries;
      ctrl_rows <= rows;
    end
  end

  // Settle counter, restarted with ctrl_start and with ctrl_drain
  assign layer_begin = (state == STATE_CLOCKS) && clocks_ready;
  assign settle_restart = layer_begin || last_group;

  always_ff @(posedge clk) begin
    if (rst || settle_restart) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // Issue enable and slot count
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_issue_en <= 1'b0;
    end else begin
      ctrl_issue_en <= issue;
    end
  end

  sge_clock_gate u_slots_gate (
    .clk(clk),
    .enable(rst || layer_begin || issue),
    .test_enable(scan_en),
    .gated_clk(slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    if (rst) begin
      slots_left <= '0;
    end else if (layer_begin) begin
      slots_left <= ctrl_entries;
    end else if (issue) begin
      slots_left <= slots_left - 1'b1;
    end
  end

  // Crossbar group credit
  always_ff @(posedge clk) begin
    if (rst) begin
      groups_in_flight <= '0;
    end else begin
      groups_in_flight <= groups_in_flight + GROUP_COUNT_BITS'(issue) - GROUP_COUNT_BITS'(group_leave);
    end
  end

  // Gradient credit
  always_ff @(posedge clk) begin
    if (rst) begin
      grads_in_flight <= '0;
    end else begin
      grads_in_flight <= grads_in_flight + GRAD_COUNT_BITS'(issue) - GRAD_COUNT_BITS'(beat_sent);
    end
  end

  // Drain on the last group's grants
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_drain <= 1'b0;
      drain_seen <= 1'b0;
    end else begin
      ctrl_drain <= last_group;
      if (layer_begin) begin
        drain_seen <= 1'b0;
      end else if (ctrl_drain) begin
        drain_seen <= 1'b1;
      end
    end
  end

  sge_clock_gate u_groups_gate (
    .clk(clk),
    .enable(rst || layer_begin || group_leave),
    .test_enable(scan_en),
    .gated_clk(groups_clk)
  );

  always_ff @(posedge groups_clk) begin
    if (rst) begin
      groups_left <= '0;
    end else if (layer_begin) begin
      groups_left <= ctrl_entries;
    end else if (group_leave) begin
      groups_left <= groups_left - 1'b1;
    end
  end

  // Last beat of the layer
  always_ff @(posedge clk) begin
    if (rst || (layer_begin)) begin
      beats_done <= 1'b0;
    end else if (last_beat) begin
      beats_done <= 1'b1;
    end
  end

  // Credit bounds
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) groups_in_flight <= GROUP_COUNT_BITS'(SGE_XBAR_GROUPS));
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) grads_in_flight <= GRAD_COUNT_BITS'(SGE_GRAD_LIMIT));
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) group_leave |-> (groups_in_flight != '0));
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) beat_sent |-> (grads_in_flight != '0));

endmodule
