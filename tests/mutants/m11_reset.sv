// The m11_gather harness under its own environment, with the registers that its core reset must
// clear at each of the first edges
module m11_reset (
  input  logic clk,
  output logic environment,
  output logic cleared,
  output logic released
);

  localparam int OWNER = 4;

  logic holds;

  m11_gather u_gather (
    .clk(clk),
    .holds(holds),
    .environment(environment)
  );

  // clk edges since the start, saturating at 7
  logic [2:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 3'd7) begin
      edges <= edges + 1'b1;
    end
  end

  // Reset chain: synchronizer, core reset, slice reset register, slice 4's own reset register,
  // then its gated registers
  logic core_done;
  logic top_done;
  logic slice_done;
  logic owner_done;

  assign core_done = u_gather.core_rst;

  assign top_done = !u_gather.slice_rst_n[OWNER]
                 && !u_gather.clock_en
                 && (u_gather.u_clock.hold_count == '0)
                 && (u_gather.u_clock.on_count == '0)
                 && (u_gather.grant_valid == '0)
                 && !u_gather.req_in_valid
                 && (u_gather.g_gather[0].u_gather_xbar.select_valid == '0)
                 && (u_gather.g_gather[1].u_gather_xbar.select_valid == '0)
                 && (u_gather.gather_in_valid[0] == '0)
                 && (u_gather.gather_in_valid[1] == '0)
                 && !u_gather.unload_valid[0]
                 && !u_gather.unload_valid[1];

  assign slice_done = u_gather.u_ctrl.rst && !u_gather.u_ctrl.clock_en_q;

  assign owner_done = !u_gather.u_ctrl.start
                   && !u_gather.u_ctrl.issue
                   && !u_gather.u_owner.request_valid
                   && !u_gather.u_owner.return_valid
                   && !u_gather.owner_gather_valid
                   && !u_gather.mutant_gather_valid;

`ifdef CONTROL
  // Slice 4's reset register one edge early
  assign cleared = ((edges != 3'd2) || core_done)
                && ((edges != 3'd3) || top_done && slice_done);
`else
  assign cleared = ((edges != 3'd2) || core_done)
                && ((edges != 3'd3) || top_done)
                && ((edges != 3'd4) || slice_done)
                && ((edges != 3'd5) || owner_done);
`endif

  // Slice 4 out of reset again, for the cover trace
  assign released = (edges == 3'd7) && !u_gather.u_ctrl.rst;

endmodule
