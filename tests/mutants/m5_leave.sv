// The top's layer control, clocks, router link and both crossbars, for the order in which groups
// leave the request crossbar and the age of the rows that the gather crossbar returns
module m5_leave
  import sge_pkg::*;
(
  input  logic                        clk,
  output logic                        environment,
  output logic                        leave_order,
  output logic                        leave_fresh,
  output logic                        return_order,
  output logic                        return_early,
  output logic                        invariants,
  output logic [3:0]                  reached,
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
  input  logic [SGE_SLICES-1:0]       gather_out_valid,
  input  logic [SGE_SLICES-1:0][63:0] gather_out_data
);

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
  logic                        unload_valid;
  logic [63:0]                 unload_data;
  logic [SGE_SLICES-1:0]       gather_in_valid;
  logic [SGE_SLICES-1:0]       req_in_valid;
  logic [SGE_SLICES-1:0][1:0]  req_in_op;
  logic [SGE_SLICES-1:0][10:0] req_in_addr;
  logic [SGE_SLICES-1:0][15:0] req_in_weight;
  logic [SGE_SLICES-1:0][63:0] req_in_data;
  logic [SGE_SLICES-1:0]       grant_valid;
  logic [SGE_SLICES-1:0][3:0]  grant_source;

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

  sge_gather_xbar u_gather_xbar (
    .clk(gather_clk),
    .rst(core_rst),
    .grant_valid(grant_valid),
    .grant_source(grant_source),
    .gather_out_valid(gather_out_valid),
    .gather_out_data(gather_out_data),
    .gather_in_valid(gather_in_valid),
    .gather_in_data(),
    .unload_valid(unload_valid),
    .unload_data(unload_data)
  );

  // reset history
  logic [2:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 1'b1;
    end
  end

  // Leave order, on the crossbar's own edges
  logic left_q;

  always_ff @(posedge xbar_clk) begin
    left_q <= group_leave;
  end

  logic quiet_leave;

  assign quiet_leave = group_leave && (u_req_xbar.granted_now == '0);

  // A group leaves without a grant only on its first cycle at the head: straight from the input
  // stage into an empty queue, or from the queue on the edge after the group ahead of it left.
  assign leave_order = (cycle < 3'd7) || !quiet_leave || (u_req_xbar.in_group && u_req_xbar.queue_empty) || left_q;

  // The control drops the queue case
  assign leave_fresh = (cycle < 3'd7) || !quiet_leave || (u_req_xbar.in_group && u_req_xbar.queue_empty);

  assign environment = (cycle >= 3'd3) || !rst_n;

  // Return age: the crossbar edges since each source was last granted. The gather clock takes
  // the same gate enable as the crossbar clock, so both see the same edges.
  logic [4:0][SGE_SLICES-1:0] granted_history;

  always_ff @(posedge xbar_clk) begin
    granted_history <= {granted_history[3:0], u_req_xbar.granted_now};
  end

  // A row reaches a requester's gather_in register on the fifth edge after its grant, never
  // earlier. The control asks for the fourth.
  assign return_order = (cycle < 3'd7) || ((gather_in_valid & ~granted_history[4]) == '0);
  assign return_early = (cycle < 3'd7) || ((gather_in_valid & ~granted_history[3]) == '0);

  logic [SGE_SLICES-1:0] grant_named;
  logic [2:0][SGE_SLICES-1:0] select_named;

  always_comb begin
    grant_named = '0;
    select_named = '0;
    for (int owner = 0; owner < SGE_SLICES; owner++) begin
      if (grant_valid[owner] && (grant_source[owner] < 4'(SGE_SLICES))) begin
        grant_named[grant_source[owner][2:0]] = 1'b1;
      end
      for (int stage = 0; stage < 3; stage++) begin
        if (u_gather_xbar.select_valid[stage][owner] && (u_gather_xbar.select_source[stage][owner] < 4'(SGE_SLICES))) begin
          select_named[stage][u_gather_xbar.select_source[stage][owner][2:0]] = 1'b1;
        end
      end
    end
  end

  // Layer state and the groups still to leave
  // State codes follow the order of sge_issue_ctrl's state_t.
  localparam logic [2:0] STATE_PRIME = 3'd2;
  localparam logic [2:0] STATE_ISSUE = 3'd3;
  localparam logic [2:0] STATE_FINISH = 3'd4;

  logic       running;
  logic [4:0] groups_pending;
  logic       head_waiting;

  assign running = (u_issue.state == STATE_PRIME)
                || (u_issue.state == STATE_ISSUE)
                || (u_issue.state == STATE_FINISH);

  assign groups_pending = 5'(ctrl_issue_en)
                        + 5'(u_req_xbar.issue_delay[0])
                        + 5'(u_req_xbar.issue_delay[1])
                        + 5'(u_req_xbar.issue_delay[2])
                        + 5'(u_req_xbar.issue_delay[3])
                        + 5'(u_req_xbar.u_queue.count);

  // A queued head that did not just move up still has a source waiting
  always_comb begin
    head_waiting = 1'b0;
    for (int source = 0; source < SGE_SLICES; source++) begin
      if ((|u_req_xbar.head_targets[source]) && !u_req_xbar.head_granted[source]) begin
        head_waiting = 1'b1;
      end
    end
  end

  // Invariants that carry the induction
  assign invariants = (cycle < 3'd7)
                   || (u_req_xbar.u_queue.count <= 4'd8)
                      && (5'(u_issue.groups_in_flight) == groups_pending)
                      && (u_issue.groups_in_flight <= 4'd8)
                      && (running || (groups_pending == '0))
                      && (!running || ((ctrl_entries != '0) && (ctrl_entries <= 11'd1024) && (u_issue.slots_left <= ctrl_entries)))
                      && (!running || !u_issue.drain_seen || (u_issue.state == STATE_FINISH) && !ctrl_drain)
                      && (!running || (u_issue.groups_left <= ctrl_entries))
                      && ((u_issue.state != STATE_PRIME) || ((groups_pending == '0) && (u_issue.slots_left == ctrl_entries)))
                      && ((u_issue.state != STATE_ISSUE) || (u_issue.slots_left != '0))
                      && (!running || (u_issue.groups_left == u_issue.slots_left + 11'(groups_pending)))
                      && ((u_issue.state != STATE_FINISH) || (u_issue.slots_left == '0))
                      && (!u_issue.drain_seen || !running || (u_issue.groups_left == '0))
                      && (!running || clock_en)
                      && (!u_req_xbar.queue_empty || (u_req_xbar.head_granted == '0))
                      && (u_req_xbar.queue_empty || left_q || head_waiting)
                      && ((grant_named & ~granted_history[0]) == '0)
                      && ((select_named[0] & ~granted_history[1]) == '0)
                      && ((select_named[1] & ~granted_history[2]) == '0)
                      && ((select_named[2] & ~granted_history[3]) == '0);

  // Cover points inside a layer after the reset: a leave with a grant, a quiet leave from the
  // input stage and a quiet leave of the last group from the queue
  assign reached[0] = (cycle == '1) && running && group_leave && (u_req_xbar.granted_now != '0);
  assign reached[1] = (cycle == '1) && running && quiet_leave && u_req_xbar.in_group && u_req_xbar.queue_empty;
  assign reached[3] = (cycle == '1) && running && (gather_in_valid != '0);
  assign reached[2] = (cycle == '1) && running && quiet_leave && !u_req_xbar.queue_empty && (u_issue.groups_left == 11'd1);

endmodule
