// Formal wrapper for m5_leave: clk toggles on every step, as in the other survivor 5 wrappers
module m5_leave_top ();

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  wire environment;
  wire leave_order;
  wire leave_fresh;
  wire return_order;
  wire return_early;
  wire invariants;
  wire [3:0] reached;

  m5_leave u_harness (
    .clk(clk),
    .environment(environment),
    .leave_order(leave_order),
    .leave_fresh(leave_fresh),
    .return_order(return_order),
    .return_early(return_early),
    .invariants(invariants),
    .reached(reached)
  );

  always @* begin
    assume (environment);
`ifdef COVER
    grant_leave: cover (reached[0]);
    input_leave: cover (reached[1]);
    queue_leave: cover (reached[2]);
    row_returned: cover (reached[3]);
`elsif CONTROL_LEAVE
    fresh_check: assert (leave_fresh);
`elsif CONTROL_RETURN
    early_check: assert (return_early);
`else
    order_check: assert (leave_order);
    return_check: assert (return_order);
    induction_invariants: assert (invariants);
`endif
  end

endmodule
