// Top control around the request crossbar: loads against groups in flight, and grants for slice 4
// against the clock enables
module m11_control
  import sge_pkg::*;
(
  input  logic clk,
  output logic holds,
  output logic environment
);

  localparam int OWNER = 4;

  // Free inputs: left undriven here and made free in every cycle by the scripts
  logic                        rst_n;
  logic                        scan_en;
  logic                        reg_valid;
  logic                        reg_write;
  logic [7:0]                  reg_addr;
  logic [31:0]                 reg_wdata;
  logic                        router_rx_tvalid;
  logic [127:0]                router_rx_tdata;
  logic                        router_rx_tlast;
  logic                        router_tx_tready;
  logic [SGE_SLICES-1:0]       gather_out_valid;
  logic [SGE_SLICES-1:0][63:0] gather_out_data;
  logic [SGE_SLICES-1:0]       req_out_valid;
  logic [SGE_SLICES-1:0][2:0]  req_out_owner;
  logic [SGE_SLICES-1:0][7:0]  req_out_column;
  logic [SGE_SLICES-1:0][15:0] req_out_weight;
  logic [SGE_SLICES-1:0][63:0] req_out_grad;
  logic [SGE_SLICES-1:0]       status_ready;
  logic [SGE_SLICES-1:0]       status_acc_idle;
  logic                        beat_sent;
  logic                        last_beat;

  logic                        core_rst;
  logic [SGE_SLICES-1:0]       slice_rst_n;
  logic                        layer_active;
  logic                        layer_end;
  logic                        link_busy;
  logic                        clock_en;
  logic                        clocks_ready;
  logic                        xbar_clk;
  logic                        gather_clk;
  logic                        wgrad_clk;
  logic [31:0]                 reg_rdata;
  logic                        stall;
  logic                        start;
  logic [10:0]                 entries;
  logic [7:0]                  rows;
  logic                        ctrl_start;
  logic                        ctrl_issue_en;
  logic                        ctrl_drain;
  logic [10:0]                 ctrl_entries;
  logic [6:0]                  ctrl_rows;
  logic                        router_rx_tready;
  logic                        router_tx_tvalid;
  logic [127:0]                router_tx_tdata;
  logic                        router_tx_tlast;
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
  logic [SGE_SLICES-1:0]       gather_in_valid;
  logic [SGE_SLICES-1:0][63:0] gather_in_data;
  logic                        unload_valid;
  logic [63:0]                 unload_data;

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

  // Unload returns come back through the gather crossbar, from owners whose valids are free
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

  // core clock edges since the start, saturating at 4
  logic [2:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 3'd4) begin
      edges <= edges + 1'b1;
    end
  end

  // loads only while no group is in flight
  logic loads_apart;
  // a grant for slice 4 comes with its accumulate or unload
  logic grant_paired;
  // a request for slice 4 leaves the clocks on for at least eight more edges
  logic clocks_held;

  assign loads_apart = !load_valid || (!u_req_xbar.head_present && (u_req_xbar.issue_delay == '0));
  assign grant_paired = !grant_valid[OWNER] || (req_in_valid[OWNER] && ((req_in_op[OWNER] == OP_ACCUMULATE) || (req_in_op[OWNER] == OP_UNLOAD)));
  assign clocks_held = !(grant_valid[OWNER] || req_in_valid[OWNER])
                    || (clock_en && clocks_ready && (u_clock.hold_count == 4'd8));

  assign environment = (edges >= 3'd3) || !rst_n;
  assign holds = (edges != 3'd4) || (loads_apart && grant_paired && clocks_held);

endmodule
