// Slice 4's return path from the request crossbar's output registers through the slice's reset and
// control registers and its owner, against the gather crossbar's select line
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
  logic                        clock_en;
  logic [SGE_SLICES-1:0]       grant_valid;
  logic [SGE_SLICES-1:0][3:0]  grant_source;
  logic                        req_in_valid;
  logic [1:0]                  req_in_op;
  logic [10:0]                 req_in_addr;
  logic [15:0]                 req_in_weight;
  logic [63:0]                 req_in_data;
  logic                        ctrl_drain;
  logic [SGE_SLICES-1:0]       other_gather_valid;
  logic [SGE_SLICES-1:0][63:0] other_gather_data;

  logic                        core_rst;
  logic [SGE_SLICES-1:0]       slice_rst_n;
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
  logic [SGE_SLICES-1:0]       gather_out_valid;
  logic [SGE_SLICES-1:0][63:0] gather_out_data;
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

  sge_slice_ctrl u_ctrl (
    .clk(clk),
    .rst_n(slice_rst_n[OWNER]),
    .scan_en(1'b0),
    .ctrl_clock_en(clock_en),
    .ctrl_start(1'b0),
    .ctrl_issue_en(1'b0),
    .ctrl_entries(11'd0),
    .ctrl_rows(7'd0),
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

  always_comb begin
    gather_out_valid = other_gather_valid;
    gather_out_data = other_gather_data;
    gather_out_valid[OWNER] = owner_gather_valid;
    gather_out_data[OWNER] = owner_gather_data;
  end

  sge_gather_xbar u_gather_xbar (
    .clk(clk),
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

  // reset history
  logic [2:0] cycle = '0;
  logic [3:0] core_rst_history;

  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 1'b1;
    end
    core_rst_history <= {core_rst_history[2:0], core_rst};
  end

  // Crossbar output registers: a grant carries a request, an accumulate unless it is the link's
  // unload, and no grant comes within four edges of a core reset.
  assign environment = ((cycle >= 3'd4) || !rst_n)
                    && (!grant_valid[OWNER] || (req_in_valid && ((req_in_op == OP_ACCUMULATE) || (req_in_op == OP_UNLOAD))))
                    && (!grant_valid[OWNER] || (!core_rst && (core_rst_history == '0)));

`ifdef CONTROL
  assign holds = (cycle < 3'd7) || !u_gather_xbar.select_valid[1][OWNER] || owner_gather_valid;
`else
  assign holds = (cycle < 3'd7) || !u_gather_xbar.select_valid_now[OWNER] || owner_gather_valid;
`endif

endmodule
