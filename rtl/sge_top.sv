// Rodezite-SGE top: eight slices, both crossbars, the layer control and the
// three outside links. The slices stand along a spine that holds every top
// unit. Top registers that face a slice sit beside it, and the crossbar and
// weight-gradient stages run on gated clocks that are on only while a layer
// or a router command needs them.
module sge_top
  import sge_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         router_rx_tvalid,
  output logic         router_rx_tready,
  input  logic [127:0] router_rx_tdata,
  input  logic         router_rx_tlast,
  output logic         router_tx_tvalid,
  input  logic         router_tx_tready,
  output logic [127:0] router_tx_tdata,
  output logic         router_tx_tlast,
  output logic         wgrad_tvalid,
  input  logic         wgrad_tready,
  output logic [255:0] wgrad_tdata,
  output logic [31:0]  wgrad_tkeep,
  output logic         wgrad_tlast,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  // Top chains 64 to 67 are read once the top's scan is stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [67:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [67:0]  scan_out
);

  // Assertions arm at the first reset, because a random start state may break
  // any invariant before it. This register feeds nothing but assertions.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (core_rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // Resets and clocks
  logic                        core_rst;
  logic [SGE_SLICES-1:0]       slice_rst_n;
  logic                        clock_en;
  logic                        clocks_ready;
  logic                        xbar_clk;
  logic                        gather_clk;
  logic                        wgrad_clk;

  // Register access
  logic                        reg_valid;
  logic                        reg_write;
  logic [7:0]                  reg_addr;
  logic [31:0]                 reg_wdata;
  logic [31:0]                 reg_rdata;
  logic                        start;
  logic [10:0]                 entries;
  // A layer of 128 rows starts at row 127 like one of 0 rows modulo 128, so
  // the issue control and the slices take only the low seven bits of ROWS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]                  rows;
  /* verilator lint_on UNUSEDSIGNAL */

  // Layer control
  logic                        layer_active;
  logic                        layer_end;
  logic                        stall;
  logic                        ctrl_start;
  logic                        ctrl_issue_en;
  logic                        ctrl_drain;
  logic [10:0]                 ctrl_entries;
  logic [6:0]                  ctrl_rows;

  // Router link
  logic                        link_busy;
  logic                        load_valid;
  logic [2:0]                  load_slice;
  logic [1:0]                  load_op;
  logic [10:0]                 load_addr;
  logic [63:0]                 load_data;
  logic                        unload_valid;
  logic [63:0]                 unload_data;

  // Crossbars
  logic                        group_leave;
  logic [SGE_SLICES-1:0]       grant_valid;
  logic [SGE_SLICES-1:0][3:0]  grant_source;

  // Weight-gradient link
  logic                        beat_sent;
  logic                        last_beat;

  // Slice ports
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

  sge_ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  sge_regs u_regs (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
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
    .router_rx_tready(router_rx_tready),
    .router_rx_tdata(router_rx_tdata),
    .router_rx_tlast(router_rx_tlast),
    .router_tx_tvalid(router_tx_tvalid),
    .router_tx_tready(router_tx_tready),
    .router_tx_tdata(router_tx_tdata),
    .router_tx_tlast(router_tx_tlast),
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
    .wgrad_tvalid(wgrad_tvalid),
    .wgrad_tready(wgrad_tready),
    .wgrad_tdata(wgrad_tdata),
    .wgrad_tkeep(wgrad_tkeep),
    .wgrad_tlast(wgrad_tlast),
    .beat_sent(beat_sent),
    .last_beat(last_beat)
  );

  // Slices
  sge_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0+:8]),
    .scan_out(scan_out[0+:8]),
    .req_out_valid(req_out_valid[0]),
    .req_out_owner(req_out_owner[0]),
    .req_out_column(req_out_column[0]),
    .req_out_weight(req_out_weight[0]),
    .req_out_grad(req_out_grad[0]),
    .req_in_valid(req_in_valid[0]),
    .req_in_op(req_in_op[0]),
    .req_in_addr(req_in_addr[0]),
    .req_in_weight(req_in_weight[0]),
    .req_in_data(req_in_data[0]),
    .gather_out_valid(gather_out_valid[0]),
    .gather_out_data(gather_out_data[0]),
    .gather_in_valid(gather_in_valid[0]),
    .gather_in_data(gather_in_data[0]),
    .grad_valid(grad_valid[0]),
    .grad_null(grad_null[0]),
    .grad_data(grad_data[0]),
    .grad_credit(grad_credit[0]),
    .ctrl_clock_en(clock_en),
    .ctrl_start(ctrl_start),
    .ctrl_issue_en(ctrl_issue_en),
    .ctrl_drain(ctrl_drain),
    .ctrl_entries(ctrl_entries),
    .ctrl_rows(ctrl_rows),
    .status_ready(status_ready[0]),
    .status_acc_idle(status_acc_idle[0])
  );

  sge_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[8+:8]),
    .scan_out(scan_out[8+:8]),
    .req_out_valid(req_out_valid[1]),
    .req_out_owner(req_out_owner[1]),
    .req_out_column(req_out_column[1]),
    .req_out_weight(req_out_weight[1]),
    .req_out_grad(req_out_grad[1]),
    .req_in_valid(req_in_valid[1]),
    .req_in_op(req_in_op[1]),
    .req_in_addr(req_in_addr[1]),
    .req_in_weight(req_in_weight[1]),
    .req_in_data(req_in_data[1]),
    .gather_out_valid(gather_out_valid[1]),
    .gather_out_data(gather_out_data[1]),
    .gather_in_valid(gather_in_valid[1]),
    .gather_in_data(gather_in_data[1]),
    .grad_valid(grad_valid[1]),
    .grad_null(grad_null[1]),
    .grad_data(grad_data[1]),
    .grad_credit(grad_credit[1]),
    .ctrl_clock_en(clock_en),
    .ctrl_start(ctrl_start),
    .ctrl_issue_en(ctrl_issue_en),
    .ctrl_drain(ctrl_drain),
    .ctrl_entries(ctrl_entries),
    .ctrl_rows(ctrl_rows),
    .status_ready(status_ready[1]),
    .status_acc_idle(status_acc_idle[1])
  );

  sge_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[16+:8]),
    .scan_out(scan_out[16+:8]),
    .req_out_valid(req_out_valid[2]),
    .req_out_owner(req_out_owner[2]),
    .req_out_column(req_out_column[2]),
    .req_out_weight(req_out_weight[2]),
    .req_out_grad(req_out_grad[2]),
    .req_in_valid(req_in_valid[2]),
    .req_in_op(req_in_op[2]),
    .req_in_addr(req_in_addr[2]),
    .req_in_weight(req_in_weight[2]),
    .req_in_data(req_in_data[2]),
    .gather_out_valid(gather_out_valid[2]),
    .gather_out_data(gather_out_data[2]),
    .gather_in_valid(gather_in_valid[2]),
    .gather_in_data(gather_in_data[2]),
    .grad_valid(grad_valid[2]),
    .grad_null(grad_null[2]),
    .grad_data(grad_data[2]),
    .grad_credit(grad_credit[2]),
    .ctrl_clock_en(clock_en),
    .ctrl_start(ctrl_start),
    .ctrl_issue_en(ctrl_issue_en),
    .ctrl_drain(ctrl_drain),
    .ctrl_entries(ctrl_entries),
    .ctrl_rows(ctrl_rows),
    .status_ready(status_ready[2]),
    .status_acc_idle(status_acc_idle[2])
  );

  sge_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[24+:8]),
    .scan_out(scan_out[24+:8]),
    .req_out_valid(req_out_valid[3]),
    .req_out_owner(req_out_owner[3]),
    .req_out_column(req_out_column[3]),
    .req_out_weight(req_out_weight[3]),
    .req_out_grad(req_out_grad[3]),
    .req_in_valid(req_in_valid[3]),
    .req_in_op(req_in_op[3]),
    .req_in_addr(req_in_addr[3]),
    .req_in_weight(req_in_weight[3]),
    .req_in_data(req_in_data[3]),
    .gather_out_valid(gather_out_valid[3]),
    .gather_out_data(gather_out_data[3]),
    .gather_in_valid(gather_in_valid[3]),
    .gather_in_data(gather_in_data[3]),
    .grad_valid(grad_valid[3]),
    .grad_null(grad_null[3]),
    .grad_data(grad_data[3]),
    .grad_credit(grad_credit[3]),
    .ctrl_clock_en(clock_en),
    .ctrl_start(ctrl_start),
    .ctrl_issue_en(ctrl_issue_en),
    .ctrl_drain(ctrl_drain),
    .ctrl_entries(ctrl_entries),
    .ctrl_rows(ctrl_rows),
    .status_ready(status_ready[3]),
    .status_acc_idle(status_acc_idle[3])
  );

  sge_slice u_slice4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[32+:8]),
    .scan_out(scan_out[32+:8]),
    .req_out_valid(req_out_valid[4]),
    .req_out_owner(req_out_owner[4]),
    .req_out_column(req_out_column[4]),
    .req_out_weight(req_out_weight[4]),
    .req_out_grad(req_out_grad[4]),
    .req_in_valid(req_in_valid[4]),
    .req_in_op(req_in_op[4]),
    .req_in_addr(req_in_addr[4]),
    .req_in_weight(req_in_weight[4]),
    .req_in_data(req_in_data[4]),
    .gather_out_valid(gather_out_valid[4]),
    .gather_out_data(gather_out_data[4]),
    .gather_in_valid(gather_in_valid[4]),
    .gather_in_data(gather_in_data[4]),
    .grad_valid(grad_valid[4]),
    .grad_null(grad_null[4]),
    .grad_data(grad_data[4]),
    .grad_credit(grad_credit[4]),
    .ctrl_clock_en(clock_en),
    .ctrl_start(ctrl_start),
    .ctrl_issue_en(ctrl_issue_en),
    .ctrl_drain(ctrl_drain),
    .ctrl_entries(ctrl_entries),
    .ctrl_rows(ctrl_rows),
    .status_ready(status_ready[4]),
    .status_acc_idle(status_acc_idle[4])
  );

  sge_slice u_slice5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[40+:8]),
    .scan_out(scan_out[40+:8]),
    .req_out_valid(req_out_valid[5]),
    .req_out_owner(req_out_owner[5]),
    .req_out_column(req_out_column[5]),
    .req_out_weight(req_out_weight[5]),
    .req_out_grad(req_out_grad[5]),
    .req_in_valid(req_in_valid[5]),
    .req_in_op(req_in_op[5]),
    .req_in_addr(req_in_addr[5]),
    .req_in_weight(req_in_weight[5]),
    .req_in_data(req_in_data[5]),
    .gather_out_valid(gather_out_valid[5]),
    .gather_out_data(gather_out_data[5]),
    .gather_in_valid(gather_in_valid[5]),
    .gather_in_data(gather_in_data[5]),
    .grad_valid(grad_valid[5]),
    .grad_null(grad_null[5]),
    .grad_data(grad_data[5]),
    .grad_credit(grad_credit[5]),
    .ctrl_clock_en(clock_en),
    .ctrl_start(ctrl_start),
    .ctrl_issue_en(ctrl_issue_en),
    .ctrl_drain(ctrl_drain),
    .ctrl_entries(ctrl_entries),
    .ctrl_rows(ctrl_rows),
    .status_ready(status_ready[5]),
    .status_acc_idle(status_acc_idle[5])
  );

  sge_slice u_slice6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[48+:8]),
    .scan_out(scan_out[48+:8]),
    .req_out_valid(req_out_valid[6]),
    .req_out_owner(req_out_owner[6]),
    .req_out_column(req_out_column[6]),
    .req_out_weight(req_out_weight[6]),
    .req_out_grad(req_out_grad[6]),
    .req_in_valid(req_in_valid[6]),
    .req_in_op(req_in_op[6]),
    .req_in_addr(req_in_addr[6]),
    .req_in_weight(req_in_weight[6]),
    .req_in_data(req_in_data[6]),
    .gather_out_valid(gather_out_valid[6]),
    .gather_out_data(gather_out_data[6]),
    .gather_in_valid(gather_in_valid[6]),
    .gather_in_data(gather_in_data[6]),
    .grad_valid(grad_valid[6]),
    .grad_null(grad_null[6]),
    .grad_data(grad_data[6]),
    .grad_credit(grad_credit[6]),
    .ctrl_clock_en(clock_en),
    .ctrl_start(ctrl_start),
    .ctrl_issue_en(ctrl_issue_en),
    .ctrl_drain(ctrl_drain),
    .ctrl_entries(ctrl_entries),
    .ctrl_rows(ctrl_rows),
    .status_ready(status_ready[6]),
    .status_acc_idle(status_acc_idle[6])
  );

  sge_slice u_slice7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[56+:8]),
    .scan_out(scan_out[56+:8]),
    .req_out_valid(req_out_valid[7]),
    .req_out_owner(req_out_owner[7]),
    .req_out_column(req_out_column[7]),
    .req_out_weight(req_out_weight[7]),
    .req_out_grad(req_out_grad[7]),
    .req_in_valid(req_in_valid[7]),
    .req_in_op(req_in_op[7]),
    .req_in_addr(req_in_addr[7]),
    .req_in_weight(req_in_weight[7]),
    .req_in_data(req_in_data[7]),
    .gather_out_valid(gather_out_valid[7]),
    .gather_out_data(gather_out_data[7]),
    .gather_in_valid(gather_in_valid[7]),
    .gather_in_data(gather_in_data[7]),
    .grad_valid(grad_valid[7]),
    .grad_null(grad_null[7]),
    .grad_data(grad_data[7]),
    .grad_credit(grad_credit[7]),
    .ctrl_clock_en(clock_en),
    .ctrl_start(ctrl_start),
    .ctrl_issue_en(ctrl_issue_en),
    .ctrl_drain(ctrl_drain),
    .ctrl_entries(ctrl_entries),
    .ctrl_rows(ctrl_rows),
    .status_ready(status_ready[7]),
    .status_acc_idle(status_acc_idle[7])
  );

  // Top scan chains, unstitched
  assign scan_out[67:64] = 4'b0000;

  // Round trip of a request granted in the cycle it reaches the input stage:
  // the owner returns its row at edge 6 and the gather register of the
  // source holds it at edge 7. The delay registers below serve the
  // assertions only.
  for (genvar owner = 0; owner < SGE_SLICES; owner++) begin : g_round_trip_owner
    for (genvar source = 0; source < SGE_SLICES; source++) begin : g_round_trip_source
      logic       fresh_grant;
      logic [1:0] request_delay;
      logic [3:0] grant_delay;

      assign fresh_grant = req_in_valid[owner]
                        && (req_in_op[owner] == OP_ACCUMULATE)
                        && (grant_source[owner] == 4'(source))
                        && request_delay[1];

      always_ff @(posedge clk) begin
        if (core_rst) begin
          request_delay <= '0;
          grant_delay <= '0;
        end else begin
          request_delay <= {request_delay[0], req_out_valid[source] && (req_out_owner[source] == 3'(owner))};
          grant_delay <= {grant_delay[2:0], fresh_grant};
        end
      end

      assert property (@(posedge clk) disable iff (!checks_armed || core_rst !== 1'b0) grant_delay[2] |-> gather_out_valid[owner]);
      assert property (@(posedge clk) disable iff (!checks_armed || core_rst !== 1'b0)
        grant_delay[3] |-> gather_in_valid[source] && (gather_in_data[source] === $past(gather_out_data[owner])));
    end
  end

endmodule
