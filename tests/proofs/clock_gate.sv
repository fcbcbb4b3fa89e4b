// The top's control with one slice's root gate: every ctrl_start and request
// to a slice must meet a gate that has been open for four edges
module clock_gate
  import sge_pkg::*;
(
  input  logic                        clk,
  output logic                        environment,
  output logic                        slice_gates_open,
  output logic                        stage_gates_open,
  output logic                        slices_take,
  output logic                        invariants,
  output logic [6:0]                  reached,
  // Free inputs: left open by the wrapper and made free in every step by the script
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
  input  logic [SGE_SLICES-1:0]       gather_out_valid,
  input  logic [SGE_SLICES-1:0][63:0] gather_out_data,
  input  logic                        router_rx_tvalid,
  input  logic [127:0]                router_rx_tdata,
  input  logic                        router_rx_tlast,
  input  logic                        router_tx_tready
);

  logic                        core_rst;
  logic [SGE_SLICES-1:0]       slice_rst_n;
  logic                        clock_en;
  logic                        clocks_ready;
  logic                        xbar_clk;
  logic                        gather_clk;
  logic                        wgrad_clk;
  logic                        start;
  logic [10:0]                 entries;
  logic [7:0]                  rows;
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
  logic                        unload_valid;
  logic [63:0]                 unload_data;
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
    .gather_in_valid(),
    .gather_in_data(),
    .unload_valid(unload_valid),
    .unload_data(unload_data)
  );

  // Every slice has the same control unit on the same clock enable and reset
  sge_slice_ctrl u_slice (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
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
    .entries(),
    .rows()
  );

  // Power-up and reset history
  logic [2:0] cycle = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 1'b1;
    end
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The first edges come with rst_n low, so every register has been reset once.
  assign environment = (cycle >= 3'd3) || !rst_n;

  // ctrl_clock_en at the last four edges, newest in bit 0
  logic [3:0] enable_history = '0;

  always_ff @(posedge clk) begin
    enable_history <= {enable_history[2:0], clock_en};
  end

  // Commands on the slice ports
  logic to_slices;

  assign to_slices = ctrl_start || ctrl_issue_en || ctrl_drain || (|req_in_valid);

  // A command present in one cycle is taken at the next edge. The slice gate
  // passes that edge when ctrl_clock_en was taken high at the edge before.
  assign slice_gates_open = !reset_seen || !to_slices || (&enable_history && u_slice.clock_en_q);

  // The top's own stages take ctrl_start (wgrad), ctrl_issue_en and load_valid
  // (xbar) and grant_valid (gather) through gates latched from clock_en.
  assign stage_gates_open = !reset_seen
                         || !(ctrl_start || ctrl_issue_en || load_valid || (|grant_valid))
                         || clock_en;

  // The slice's start and issue registers take what was sent
  logic start_sent = 1'b0;
  logic issue_sent = 1'b0;

  always_ff @(posedge clk) begin
    start_sent <= reset_seen && ctrl_start && !slice_rst;
    issue_sent <= reset_seen && ctrl_issue_en && !slice_rst;
  end

  assign slices_take = (!start_sent || slice_start) && (!issue_sent || slice_issue);

  // Commands of every kind, for the cover run
  logic [2:0] request_kinds;

  always_comb begin
    request_kinds = '0;
    for (int owner = 0; owner < SGE_SLICES; owner++) begin
      if (req_in_valid[owner]) begin
        request_kinds[0] |= req_in_op[owner] == OP_ACCUMULATE;
        request_kinds[1] |= req_in_op[owner] == OP_LOAD;
        request_kinds[2] |= req_in_op[owner] == OP_UNLOAD;
      end
    end
  end

  assign reached = {7{reset_seen}} & {ctrl_start, ctrl_issue_en, ctrl_drain, request_kinds, unload_valid};

  // Layer state
  // State codes follow the order of sge_issue_ctrl's state_t.
  localparam logic [2:0] STATE_PRIME = 3'd2;
  localparam logic [2:0] STATE_ISSUE = 3'd3;
  localparam logic [2:0] STATE_FINISH = 3'd4;

  logic       running;
  logic [4:0] groups_pending;
  logic       clocks_settled;

  assign running = (u_issue.state == STATE_PRIME)
                || (u_issue.state == STATE_ISSUE)
                || (u_issue.state == STATE_FINISH);

  assign groups_pending = 5'(ctrl_issue_en)
                        + 5'(u_req_xbar.issue_delay[0])
                        + 5'(u_req_xbar.issue_delay[1])
                        + 5'(u_req_xbar.issue_delay[2])
                        + 5'(u_req_xbar.issue_delay[3])
                        + 5'(u_req_xbar.u_queue.count);

  assign clocks_settled = clock_en && (u_clock.on_count == 3'd4);

  // Link state codes follow sge_router_link's state_t
  localparam logic [1:0] LINK_IDLE = 2'd0;
  localparam logic [1:0] LINK_LOAD = 2'd1;
  localparam logic [1:0] LINK_UNLOAD = 2'd2;

  // Unload requests still to come back: the link's input stage, the request
  // crossbar's output stage, the three grant delays and the return register
  localparam logic [3:0] LOAD_SOURCE = 4'd8;

  logic [SGE_SLICES-1:0] unload_granted;
  logic [2:0][SGE_SLICES-1:0] unload_selected;
  logic [3:0] unloads_in_flight;

  always_comb begin
    for (int owner = 0; owner < SGE_SLICES; owner++) begin
      unload_granted[owner] = grant_valid[owner] && (grant_source[owner] == LOAD_SOURCE);
      for (int stage = 0; stage < 3; stage++) begin
        unload_selected[stage][owner] = u_gather_xbar.select_valid[stage][owner]
                                     && (u_gather_xbar.select_source[stage][owner] == LOAD_SOURCE);
      end
    end
  end

  assign unloads_in_flight = 4'(load_valid && (load_op == OP_UNLOAD))
                           + 4'(|unload_granted)
                           + 4'(|unload_selected[0])
                           + 4'(|unload_selected[1])
                           + 4'(|unload_selected[2])
                           + 4'(unload_valid);

  // Half rows still to request and to return, and rows between them
  logic signed [13:0] halves_to_request;
  logic signed [13:0] halves_to_return;
  logic signed [13:0] rows_out;

  assign halves_to_request = 14'(2 * u_link.u_unload.rows_to_issue) - 14'(u_link.u_unload.issue_half);
  assign halves_to_return = 14'(2 * u_link.u_unload.rows_to_return) - 14'(u_link.u_unload.return_half);
  assign rows_out = 14'(u_link.u_unload.rows_to_return) - 14'(u_link.u_unload.rows_to_issue)
                  + 14'(u_link.u_unload.issue_half);

  // Unload queue slots in use, counted from the read slot
  logic [2:0] read_index;
  logic [2:0] slot_used;
  logic [2:0] slot_newest;

  assign read_index = u_link.u_unload.read_select[0] ? 3'd0
                    : u_link.u_unload.read_select[1] ? 3'd1 : 3'd2;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_used[slot] = 2'((slot + 3 - read_index) % 3) < u_link.u_unload.queued;
      slot_newest[slot] = 2'((slot + 3 - read_index) % 3) == u_link.u_unload.queued - 2'd1;
    end
  end

  logic [2:0] rotated_read;

  always_comb begin
    case (u_link.u_unload.queued)
      2'd0: rotated_read = u_link.u_unload.read_select;
      2'd1: rotated_read = {u_link.u_unload.read_select[1:0], u_link.u_unload.read_select[2]};
      2'd2: rotated_read = {u_link.u_unload.read_select[0], u_link.u_unload.read_select[2:1]};
      default: rotated_read = u_link.u_unload.read_select;
    endcase
  end

  logic queue_lasts_ok;

  always_comb begin
    queue_lasts_ok = 1'b1;
    for (int slot = 0; slot < 3; slot++) begin
      if (slot_used[slot] && u_link.u_unload.queue_last[slot]
          && ((u_link.u_unload.rows_to_return != '0) || !slot_newest[slot])) begin
        queue_lasts_ok = 1'b0;
      end
    end
  end

  // Invariants that carry the induction, one term a bit
  logic [6:0]  clock_terms;
  logic [19:0] layer_terms;
  logic [11:0] link_terms;

  assign clock_terms = {
    clock_en || (u_clock.hold_count == '0),
    u_clock.on_count <= 3'd4,
    (u_clock.on_count < 3'd1) || enable_history[0],
    (u_clock.on_count < 3'd2) || (&enable_history[1:0]),
    (u_clock.on_count < 3'd3) || (&enable_history[2:0]),
    (u_clock.on_count < 3'd4) || (&enable_history[3:0]),
    u_slice.clock_en_q == enable_history[0]
  };

  assign layer_terms = {
    !running || clocks_settled,
    !ctrl_start || (u_issue.state == STATE_PRIME),
    !ctrl_issue_en || (u_issue.state == STATE_ISSUE) || (u_issue.state == STATE_FINISH),
    !ctrl_drain || (u_issue.state == STATE_FINISH) && !u_issue.drain_seen && (u_issue.groups_left == '0),
    u_req_xbar.u_queue.count <= 4'd8,
    5'(u_issue.groups_in_flight) == groups_pending,
    u_issue.groups_in_flight <= 4'd8,
    !layer_active || (ctrl_entries != '0) && (ctrl_entries <= 11'd1024),
    !running || (u_issue.slots_left <= ctrl_entries),
    !running || !u_issue.drain_seen || (u_issue.state == STATE_FINISH) && !ctrl_drain,
    !running || (u_issue.groups_left <= ctrl_entries),
    (u_issue.state != STATE_PRIME) || (groups_pending == '0) && (u_issue.slots_left == ctrl_entries),
    (u_issue.state != STATE_ISSUE) || (u_issue.slots_left != '0),
    !running || (u_issue.groups_left == u_issue.slots_left + 11'(groups_pending)),
    running || (groups_pending == '0),
    (u_issue.state != STATE_FINISH) || (u_issue.slots_left == '0),
    !u_issue.drain_seen || !running || (u_issue.groups_left == '0),
    !(|req_in_valid) || clocks_settled,
    !(|grant_valid) || clocks_settled,
    !layer_active || (u_link.state == LINK_IDLE)
  };

  assign link_terms = {
    (u_link.state == LINK_IDLE) || clock_en,
    !load_valid || clocks_settled && (u_clock.hold_count == 4'd8),
    !u_link.u_load.high_pending || (u_link.state == LINK_LOAD) && clocks_settled,
    !u_link.u_unload.issue_half || clocks_settled && (u_link.u_unload.rows_to_issue != '0),
    (u_link.state == LINK_UNLOAD)
      || (u_link.u_unload.rows_to_issue == '0) && !u_link.u_unload.issue_half
         && (u_link.u_unload.rows_to_return == '0) && !u_link.u_unload.return_half
         && (unloads_in_flight == '0) && (u_link.u_unload.reserved == '0)
         && (u_link.u_unload.queued == '0) && !u_link.u_unload.tx_full,
    halves_to_return - halves_to_request >= $signed(14'(unloads_in_flight)),
    u_link.u_unload.reserved <= 3'd4,
    14'(u_link.u_unload.reserved) == 14'(u_link.u_unload.queued) + 14'(u_link.u_unload.tx_full) + rows_out,
    (u_link.u_unload.read_select == 3'b001) || (u_link.u_unload.read_select == 3'b010)
      || (u_link.u_unload.read_select == 3'b100),
    u_link.u_unload.write_select == rotated_read,
    queue_lasts_ok,
    !(u_link.u_unload.tx_full && u_link.u_unload.tx_tlast)
      || (u_link.u_unload.rows_to_return == '0) && (u_link.u_unload.queued == '0)
  };

  assign invariants = !reset_seen || (&clock_terms) && (&layer_terms) && (&link_terms);

endmodule
