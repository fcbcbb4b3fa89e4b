// The top without its ring node, with all eight slices and both crossbars, against the last-beat
// bound that m5_issue assumes. It runs as a bounded check from reset, not as a proof.
module m5_beat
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
  input  logic                        router_rx_tvalid,
  input  logic [127:0]                router_rx_tdata,
  input  logic                        router_rx_tlast,
  input  logic                        router_tx_tready,
  input  logic                        wgrad_tready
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
  logic                        unload_valid;
  logic [63:0]                 unload_data;
  logic                        group_leave;
  logic [SGE_SLICES-1:0]       grant_valid;
  logic [SGE_SLICES-1:0][3:0]  grant_source;
  logic                        beat_sent;
  logic                        last_beat;
  logic [SGE_SLICES-1:0]       req_out_valid;
  logic [SGE_SLICES-1:0][2:0]  req_out_owner;
  logic [SGE_SLICES-1:0][7:0]  req_out_column;
  logic [SGE_SLICES-1:0][15:0] req_out_weight;
  logic [SGE_SLICES-1:0][63:0] req_out_grad;
  logic [SGE_SLICES-1:0]       req_in_valid;
  logic [SGE_SLICES-1:0][1:0]  req_in_op;
  logic [SGE_SLICES-1:0][10:0] req_in_addr;
  logic [SGE_SLICES-1:0][15:0] req_in_weight;
  logic [SGE_SLICES-1:0][63:0] req_in_data;
  logic [SGE_SLICES-1:0]       gather_out_valid;
  logic [SGE_SLICES-1:0][63:0] gather_out_data;
  logic [SGE_SLICES-1:0]       gather_in_valid;
  logic [SGE_SLICES-1:0][63:0] gather_in_data;
  logic [SGE_SLICES-1:0]       grad_valid;
  logic [SGE_SLICES-1:0]       grad_null;
  logic [SGE_SLICES-1:0][31:0] grad_data;
  logic [SGE_SLICES-1:0]       grad_credit;
  logic [SGE_SLICES-1:0]       status_ready;
  logic [SGE_SLICES-1:0]       status_acc_idle;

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
    .gather_in_data(gather_in_data),
    .unload_valid(unload_valid),
    .unload_data(unload_data)
  );

  sge_wgrad_link u_wgrad (
    .clk(wgrad_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .grad_valid(grad_valid),
    .grad_null(grad_null),
    .grad_data(grad_data),
    .grad_credit(grad_credit),
    .layer_start(ctrl_start),
    .entries(ctrl_entries),
    .wgrad_tvalid(),
    .wgrad_tready(wgrad_tready),
    .wgrad_tdata(),
    .wgrad_tkeep(),
    .wgrad_tlast(),
    .beat_sent(beat_sent),
    .last_beat(last_beat)
  );

  for (genvar slice = 0; slice < SGE_SLICES; slice++) begin : g_slice
    sge_slice u_slice (
      .clk(clk),
      .rst_n(slice_rst_n[slice]),
      .scan_en(scan_en),
      .scan_in(8'd0),
      .scan_out(),
      .req_out_valid(req_out_valid[slice]),
      .req_out_owner(req_out_owner[slice]),
      .req_out_column(req_out_column[slice]),
      .req_out_weight(req_out_weight[slice]),
      .req_out_grad(req_out_grad[slice]),
      .req_in_valid(req_in_valid[slice]),
      .req_in_op(req_in_op[slice]),
      .req_in_addr(req_in_addr[slice]),
      .req_in_weight(req_in_weight[slice]),
      .req_in_data(req_in_data[slice]),
      .gather_out_valid(gather_out_valid[slice]),
      .gather_out_data(gather_out_data[slice]),
      .gather_in_valid(gather_in_valid[slice]),
      .gather_in_data(gather_in_data[slice]),
      .grad_valid(grad_valid[slice]),
      .grad_null(grad_null[slice]),
      .grad_data(grad_data[slice]),
      .grad_credit(grad_credit[slice]),
      .ctrl_clock_en(clock_en),
      .ctrl_start(ctrl_start),
      .ctrl_issue_en(ctrl_issue_en),
      .ctrl_drain(ctrl_drain),
      .ctrl_entries(ctrl_entries),
      .ctrl_rows(ctrl_rows),
      .status_ready(status_ready[slice]),
      .status_acc_idle(status_acc_idle[slice])
    );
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

  // State codes follow the order of sge_issue_ctrl's state_t.
  localparam logic [2:0] STATE_PRIME = 3'd2;
  localparam logic [2:0] STATE_ISSUE = 3'd3;
  localparam logic [2:0] STATE_FINISH = 3'd4;

  logic running;

  assign running = (u_issue.state == STATE_PRIME)
                || (u_issue.state == STATE_ISSUE)
                || (u_issue.state == STATE_FINISH);

  assign environment = (cycle >= 3'd3) || !rst_n;

`ifdef CONTROL
  assign holds = (cycle < 3'd7) || !last_beat || !running;
`else
  assign holds = (cycle < 3'd7) || !last_beat || !running || (u_issue.drain_seen && (drain_age >= 3'd4));
`endif

endmodule
