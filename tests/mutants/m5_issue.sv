// The top's layer control, clocks, router link and request crossbar with slice 2's control unit,
// against the drain window that the owner harness m5_owner proves
module m5_issue
  import sge_pkg::*;
(
  input  logic                        clk,
  output logic                        holds,
  output logic                        environment,
  // Free inputs: left open by the wrapper and made free in every step by the scripts
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  input  logic [SGE_SLICES-1:0]       status_ready,
  input  logic [SGE_SLICES-1:0]       status_acc_idle,
  input  logic                        beat_sent,
  input  logic                        last_beat,
  input  logic [SGE_SLICES-1:0]       req_out_valid,
  input  logic [SGE_SLICES-1:0][2:0]  req_out_owner,
  input  logic [SGE_SLICES-1:0][7:0]  req_out_column,
  input  logic [SGE_SLICES-1:0][15:0] req_out_weight,
  input  logic [SGE_SLICES-1:0][63:0] req_out_grad,
  input  logic                        router_rx_tvalid,
  input  logic [127:0]                router_rx_tdata,
  input  logic                        router_rx_tlast,
  input  logic                        router_tx_tready,
  input  logic                        unload_valid,
  input  logic [63:0]                 unload_data
);

  localparam int OWNER = 2;

`ifdef CONTROL
  localparam int BEAT_AGE = 3;
`else
  localparam int BEAT_AGE = 4;
`endif

  logic                        core_rst;
  logic                        start;
  logic [10:0]                 entries;
  logic [7:0]                  rows;
  logic [SGE_SLICES-1:0]       slice_rst_n;
  logic                        clock_en;
  logic                        clocks_ready;
  logic                        xbar_clk;
  logic                        gather_clk;
  logic                        wgrad_clk;
  logic                        layer_active;
  logic                        layer_end;
  logic                        stall;
  logic                        ctrl_start;
  logic                        ctrl_issue_en;
  logic                        ctrl_drain;
  logic [10:0]                 ctrl_entries;
  logic [6:0]                  ctrl_rows;
  logic                        link_busy;
  logic                        load_valid;
  logic [2:0]                  load_slice;
  logic [1:0]                  load_op;
  logic [10:0]                 load_addr;
  logic [63:0]                 load_data;
  logic                        group_leave;
  logic [SGE_SLICES-1:0]       req_in_valid;
  logic [SGE_SLICES-1:0][1:0]  req_in_op;
  logic [SGE_SLICES-1:0][10:0] req_in_addr;
  logic [SGE_SLICES-1:0][15:0] req_in_weight;
  logic [SGE_SLICES-1:0][63:0] req_in_data;
  logic [SGE_SLICES-1:0]       grant_valid;
  logic [SGE_SLICES-1:0][3:0]  grant_source;
  logic                        slice_clk;
  logic                        slice_rst;
  logic                        slice_start;
  logic                        slice_issue;
  logic [10:0]                 slice_entries;
  logic [6:0]                  slice_rows;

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
    .xbar_clk(xbar_clk),
    .gather_clk(gather_clk),
    .wgrad_clk(wgrad_clk)
  );

  sge_regs u_regs (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(),
    .layer_active(layer_active),
    .layer_end(layer_end),
    .link_busy(link_busy),
    .clock_en(clock_en),
    .stall(stall),
    .last_beat(last_beat),
    .start(start),
    .entries(entries),
    .rows(rows)
  );

  sge_issue_ctrl u_issue (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .start(start),
    .entries(entries),
    .rows(rows[6:0]),
    .clocks_ready(clocks_ready),
    .status_ready(status_ready),
    .status_acc_idle(status_acc_idle),
    .group_leave(group_leave),
    .beat_sent(beat_sent),
    .last_beat(last_beat),
    .layer_active(layer_active),
    .layer_end(layer_end),
    .stall(stall),
    .ctrl_start(ctrl_start),
    .ctrl_issue_en(ctrl_issue_en),
    .ctrl_drain(ctrl_drain),
    .ctrl_entries(ctrl_entries),
    .ctrl_rows(ctrl_rows)
  );

  sge_router_link u_link (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .router_rx_tvalid(router_rx_tvalid),
    .router_rx_tready(),
    .router_rx_tdata(router_rx_tdata),
    .router_rx_tlast(router_rx_tlast),
    .router_tx_tvalid(),
    .router_tx_tready(router_tx_tready),
    .router_tx_tdata(),
    .router_tx_tlast(),
    .layer_active(layer_active),
    .clocks_ready(clocks_ready),
    .link_busy(link_busy),
    .load_valid(load_valid),
    .load_slice(load_slice),
    .load_op(load_op),
    .load_addr(load_addr),
    .load_data(load_data),
    .unload_valid(unload_valid),
    .unload_data(unload_data)
  );

  sge_req_xbar u_req_xbar (
    .clk(xbar_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .issue_en(ctrl_issue_en),
    .req_out_valid(req_out_valid),
    .req_out_owner(req_out_owner),
    .req_out_column(req_out_column),
    .req_out_weight(req_out_weight),
    .req_out_grad(req_out_grad),
    .load_valid(load_valid),
    .load_slice(load_slice),
    .load_op(load_op),
    .load_addr(load_addr),
    .load_data(load_data),
    .group_leave(group_leave),
    .req_in_valid(req_in_valid),
    .req_in_op(req_in_op),
    .req_in_addr(req_in_addr),
    .req_in_weight(req_in_weight),
    .req_in_data(req_in_data),
    .grant_valid(grant_valid),
    .grant_source(grant_source)
  );

  sge_slice_ctrl u_ctrl (
    .clk(clk),
    .rst_n(slice_rst_n[OWNER]),
    .scan_en(scan_en),
    .ctrl_clock_en(clock_en),
    .ctrl_start(ctrl_start),
    .ctrl_issue_en(ctrl_issue_en),
    .ctrl_entries(ctrl_entries),
    .ctrl_rows(ctrl_rows),
    .gated_clk(slice_clk),
    .rst(slice_rst),
    .start(slice_start),
    .issue(slice_issue),
    .entries(slice_entries),
    .rows(slice_rows)
  );

  // Drain window at slice 2's ports, counted as in m5_owner
  logic       gate_open;
  logic       drained;
  logic [2:0] since_drain;
  logic       window_seen;

  assign gate_open = u_ctrl.clock_en_q || slice_rst || scan_en;

  always_ff @(posedge clk) begin
    if (gate_open) begin
      if (slice_rst) begin
        drained <= 1'b0;
      end else if (ctrl_drain) begin
        drained <= 1'b1;
        since_drain <= '0;
      end else if (req_in_valid[OWNER] && (req_in_op[OWNER] == OP_ACCUMULATE)) begin
        drained <= 1'b0;
      end else if (since_drain != '1) begin
        since_drain <= since_drain + 1'b1;
      end
    end
  end

  // The owner harness proves both status bits equal from four open edges after the drain.
  // acc_idle_q takes the status one edge later, so the window is registered once more here.
  always_ff @(posedge clk) begin
    window_seen <= drained && (since_drain >= 3'd4);
  end

  // Edges since the top's drain
  logic [2:0] drain_age;

  always_ff @(posedge clk) begin
    if (ctrl_drain) begin
      drain_age <= '0;
    end else if (drain_age != '1) begin
      drain_age <= drain_age + 1'b1;
    end
  end

  // reset history
  logic [2:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 1'b1;
    end
  end

  // Layer state and the groups still to leave
  // State codes follow the order of sge_issue_ctrl's state_t.
  localparam logic [2:0] STATE_PRIME = 3'd2;
  localparam logic [2:0] STATE_ISSUE = 3'd3;
  localparam logic [2:0] STATE_FINISH = 3'd4;

  logic       running;
  logic [4:0] groups_pending;

  assign running = (u_issue.state == STATE_PRIME)
                || (u_issue.state == STATE_ISSUE)
                || (u_issue.state == STATE_FINISH);

  assign groups_pending = 5'(ctrl_issue_en)
                        + 5'(u_req_xbar.issue_delay[0])
                        + 5'(u_req_xbar.issue_delay[1])
                        + 5'(u_req_xbar.issue_delay[2])
                        + 5'(u_req_xbar.issue_delay[3])
                        + 5'(u_req_xbar.u_queue.count);

  // Assumption on the weight-gradient link: within a layer the last beat moves no earlier than
  // BEAT_AGE edges after the edge that registers ctrl_drain. It is not proved here.
  assign environment = ((cycle >= 3'd3) || !rst_n)
                    && (!last_beat || !running || (u_issue.drain_seen && (drain_age >= 3'(BEAT_AGE))));

  // Invariants that carry the induction
  logic invariants;

  assign invariants = (u_req_xbar.u_queue.count <= 4'd8)
                   && (5'(u_issue.groups_in_flight) == groups_pending)
                   && (u_issue.groups_in_flight <= 4'd8)
                   && (!running || ((ctrl_entries != '0) && (ctrl_entries <= 11'd1024) && (u_issue.slots_left <= ctrl_entries)))
                   && (!running || !u_issue.drain_seen || (u_issue.state == STATE_FINISH) && !ctrl_drain)
                   && (!running || (u_issue.groups_left <= ctrl_entries))
                   && (!running || !u_issue.beats_done || u_issue.drain_seen && (drain_age > 3'(BEAT_AGE)))
                   && ((u_issue.state != STATE_PRIME) || ((groups_pending == '0) && (u_issue.slots_left == ctrl_entries)))
                   && ((u_issue.state != STATE_ISSUE) || (u_issue.slots_left != '0))
                   && (!running || (u_issue.groups_left == u_issue.slots_left + 11'(groups_pending)))
                   && (running || (groups_pending == '0))
                   && ((u_issue.state != STATE_FINISH) || (u_issue.slots_left == '0))
                   && (!u_issue.drain_seen || !running || (u_issue.groups_left == '0))
                   && (!running || (clock_en && !slice_rst && slice_rst_n[OWNER]))
                   && ((u_issue.state == STATE_PRIME) || !running || u_ctrl.clock_en_q)
                   && (!running || !u_issue.drain_seen
                       || (drained && (since_drain == drain_age)));

`ifdef START_GAP
  // Search for a ctrl_start that meets a shut root gate at slice 2
  assign holds = (cycle < 3'd7) || !(ctrl_start && !gate_open && !core_rst && !u_reset.u_sync.meta);
`else
  assign holds = (cycle < 3'd7)
              || invariants
                 && (!((u_issue.state == STATE_FINISH) && u_issue.drain_seen && u_issue.settled && u_issue.beats_done)
                     || window_seen);
`endif

endmodule
