// Formal wrapper for m11_control: clk is a free input, as in the wrapper of m11_gather
module m11_control_top (
  input clk
);

  wire environment;
  wire loads_apart;
  wire grant_paired;
  wire clocks_held;
  wire invariants;
  wire [2:0] reached;

  m11_control u_harness (
    .clk(clk),
    .environment(environment),
    .loads_apart(loads_apart),
    .grant_paired(grant_paired),
    .clocks_held(clocks_held),
    .invariants(invariants),
    .reached(reached)
  );

  // Each control runs its own property alone, so that its failure names the property.
  always @* begin
    assume (environment);
`ifdef COVER
    accumulate_granted: cover (reached[2]);
    unload_granted: cover (reached[1]);
    load_sent: cover (reached[0]);
`elsif CONTROL_GRANT
    grant_check: assert (grant_paired);
`elsif CONTROL_CLOCK
    clock_check: assert (clocks_held);
`elsif CONTROL_LOAD
    load_check: assert (loads_apart);
`else
    load_check: assert (loads_apart);
    grant_check: assert (grant_paired);
    clock_check: assert (clocks_held);
    induction_invariants: assert (invariants);
`endif
  end

endmodule
