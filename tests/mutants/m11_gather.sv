// Slice 4's gather return against its mutant, behind the request crossbar's output registers
module m11_gather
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
  logic                        layer_active;
  logic                        link_busy;
  logic                        ctrl_start;
  logic                        ctrl_issue_en;
  logic                        ctrl_drain;
  logic [10:0]                 ctrl_entries;
  logic [6:0]                  ctrl_rows;
  logic [SGE_SLICES-1:0]       next_grant_valid;
  logic [SGE_SLICES-1:0][3:0]  next_grant_source;
  logic                        next_req_in_valid;
  logic [1:0]                  next_req_in_op;
  logic [10:0]                 next_req_in_addr;
  logic [15:0]                 next_req_in_weight;
  logic [63:0]                 next_req_in_data;
  logic [SGE_SLICES-1:0]       other_gather_valid;
  logic [SGE_SLICES-1:0][63:0] other_gather_data;

  logic                        core_rst;
  logic [SGE_SLICES-1:0]       slice_rst_n;
  logic                        clock_en;
  logic                        clocks_ready;
  logic                        xbar_clk;
  logic                        gather_clk;
  logic                        wgrad_clk;
  logic [SGE_SLICES-1:0]       grant_valid;
  logic [SGE_SLICES-1:0][3:0]  grant_source;
  logic                        req_in_valid;
  logic [1:0]                  req_in_op;
  logic [10:0]                 req_in_addr;
  logic [15:0]                 req_in_weight;
  logic [63:0]                 req_in_data;
  logic                        slice_clk;
  logic                        slice_rst;
  logic                        slice_start;
  logic                        slice_issue;
  logic [10:0]                 slice_entries;
  logic [6:0]                  slice_rows;
  logic                        owner_gather_valid;
  logic [63:0]                 owner_gather_data;
  logic                        owner_acc_idle;
  logic                        owner_load_valid;
  logic [1:0]                  owner_load_mem;
  logic [8:0]                  owner_load_addr;
  logic [63:0]                 owner_load_data;
  logic [SGE_SLICES-1:0]       gather_out_valid [2];
  logic [SGE_SLICES-1:0][63:0] gather_out_data;
  logic [SGE_SLICES-1:0]       gather_in_valid [2];
  logic [SGE_SLICES-1:0][63:0] gather_in_data [2];
  logic                        unload_valid [2];
  logic [63:0]                 unload_data [2];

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

  // Request crossbar output registers, as in the crossbar but with free next values
  always_ff @(posedge xbar_clk) begin
    if (core_rst) begin
      grant_valid <= '0;
      req_in_valid <= 1'b0;
    end else begin
      grant_valid <= next_grant_valid;
      req_in_valid <= next_req_in_valid;
    end
    grant_source <= next_grant_source;
    req_in_op <= next_req_in_op;
    req_in_addr <= next_req_in_addr;
    req_in_weight <= next_req_in_weight;
    req_in_data <= next_req_in_data;
  end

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

  sge_owner u_owner (
    .clk(slice_clk),
    .rst(slice_rst),
    .req_in_valid(req_in_valid),
    .req_in_op(req_in_op),
    .req_in_addr(req_in_addr),
    .req_in_weight(req_in_weight),
    .req_in_data(req_in_data),
    .ctrl_drain(ctrl_drain),
    .gather_out_valid(owner_gather_valid),
    .gather_out_data(owner_gather_data),
    .status_acc_idle(owner_acc_idle),
    .load_valid(owner_load_valid),
    .load_mem(owner_load_mem),
    .load_addr(owner_load_addr),
    .load_data(owner_load_data)
  );

  // The mutant differs from the design only in the next value of this register, so both share
  // every other register and the data path.
  logic mutant_gather_valid;

  always_ff @(posedge slice_clk) begin
    if (slice_rst) begin
      mutant_gather_valid <= 1'b0;
    end else begin
`ifdef CONTROL
      mutant_gather_valid <= 1'b0;
`else
      mutant_gather_valid <= 1'b1;
`endif
    end
  end

  always_comb begin
    gather_out_valid[0] = other_gather_valid;
    gather_out_valid[1] = other_gather_valid;
    gather_out_valid[0][OWNER] = owner_gather_valid;
    gather_out_valid[1][OWNER] = mutant_gather_valid;
    gather_out_data = other_gather_data;
    gather_out_data[OWNER] = owner_gather_data;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_gather
    sge_gather_xbar u_gather_xbar (
      .clk(gather_clk),
      .rst(core_rst),
      .grant_valid(grant_valid),
      .grant_source(grant_source),
      .gather_out_valid(gather_out_valid[copy]),
      .gather_out_data(gather_out_data),
      .gather_in_valid(gather_in_valid[copy]),
      .gather_in_data(gather_in_data[copy]),
      .unload_valid(unload_valid[copy]),
      .unload_data(unload_data[copy])
    );
  end

  // core clock edges since the start, saturating at 4
  logic [2:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 3'd4) begin
      edges <= edges + 1'b1;
    end
  end

  // Properties of the crossbar's registers for slice 4, taken as given here. The harness
  // m11_control states them against the real crossbar and has not decided them.
  logic grant_paired;
  logic clocks_held;

  assign grant_paired = !grant_valid[OWNER] || (req_in_valid && ((req_in_op == OP_ACCUMULATE) || (req_in_op == OP_UNLOAD)));
  assign clocks_held = !(grant_valid[OWNER] || req_in_valid)
                    || (clock_en && clocks_ready && (u_clock.hold_count == 4'd8));

  // Invariants, proved with the outputs: the grant delay line runs in step with the owner's
  // pipeline, and the clocks stay on while a grant is in either
  logic [2:0] selected;
  logic       aligned;

  assign selected = {g_gather[0].u_gather_xbar.select_valid[2][OWNER],
                     g_gather[0].u_gather_xbar.select_valid[1][OWNER],
                     g_gather[0].u_gather_xbar.select_valid[0][OWNER]};

  assign aligned = (!selected[0] || (u_owner.request_valid
                                     && ((u_owner.request_op == OP_ACCUMULATE) || (u_owner.request_op == OP_UNLOAD))
                                     && clock_en && u_ctrl.clock_en_q && (u_clock.hold_count >= 4'd7)))
                && (!selected[1] || (u_owner.return_valid && clock_en && u_ctrl.clock_en_q && (u_clock.hold_count >= 4'd6)))
                && (!selected[2] || (owner_gather_valid && clock_en && u_ctrl.clock_en_q && (u_clock.hold_count >= 4'd5)))
                && (!(grant_valid[OWNER] || req_in_valid) || u_ctrl.clock_en_q)
                && (slice_rst_n[OWNER] || (!clock_en && (u_clock.hold_count == '0)))
                && ((slice_rst_n[OWNER] && !slice_rst)
                    || ((selected == '0) && !grant_valid[OWNER] && !req_in_valid && (u_clock.on_count == '0)))
                && ((u_clock.hold_count == '0) || clock_en)
                && (u_clock.hold_count <= 4'd8)
                && (u_clock.on_count <= 3'd4);

  // Both copies power up in one state
  logic same_start;

  assign same_start = (g_gather[0].u_gather_xbar.select_valid == g_gather[1].u_gather_xbar.select_valid)
                   && (g_gather[0].u_gather_xbar.select_source == g_gather[1].u_gather_xbar.select_source)
                   && (gather_in_valid[0] == gather_in_valid[1])
                   && (gather_in_data[0] == gather_in_data[1])
                   && (unload_valid[0] == unload_valid[1])
                   && (unload_data[0] == unload_data[1])
                   && (mutant_gather_valid == owner_gather_valid);

  // Reset for the first three edges. The gather registers are cleared at edges 3 and 4, and the
  // outputs are compared from then on.
  assign environment = ((edges != 3'd0) || same_start)
                    && ((edges >= 3'd3) || !rst_n)
                    && ((edges != 3'd4) || (grant_paired && clocks_held));

  // reset sequence at the start
  logic started;

  assign started = (edges <= 3'd4)
                && ((edges == 3'd0) || (edges == 3'd4) || u_reset.u_sync.meta)
                && (!((edges == 3'd2) || (edges == 3'd3)) || core_rst)
                && ((edges != 3'd3) || ((selected == '0) && !grant_valid[OWNER] && !req_in_valid
                                        && !slice_rst_n[OWNER] && !clock_en && (u_clock.hold_count == '0)
                                        && (u_clock.on_count == '0)));

  // the mutant's valid is high wherever the design's is
  logic mutant_covers;

`ifdef CONTROL
  assign mutant_covers = 1'b1;
`else
  assign mutant_covers = !owner_gather_valid || mutant_gather_valid;
`endif

  assign holds = started
              && mutant_covers
              && (g_gather[0].u_gather_xbar.select_valid == g_gather[1].u_gather_xbar.select_valid)
              && (g_gather[0].u_gather_xbar.select_source == g_gather[1].u_gather_xbar.select_source)
              && ((edges != 3'd4)
                  || (aligned
                      && (gather_in_valid[0] == gather_in_valid[1])
                      && (gather_in_data[0] == gather_in_data[1])
                      && (unload_valid[0] == unload_valid[1])
                      && (unload_data[0] == unload_data[1])));

endmodule
