// Formal wrapper on the global clock: clk toggles every step, so one clk cycle is two steps
module clock_gate_formal_top ();

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  wire environment;
  wire slice_gates_open;
  wire stage_gates_open;
  wire slices_take;
  wire invariants;
  wire [6:0] reached;

  clock_gate u_harness (
    .clk(clk),
    .environment(environment),
    .slice_gates_open(slice_gates_open),
    .stage_gates_open(stage_gates_open),
    .slices_take(slices_take),
    .invariants(invariants),
    .reached(reached)
  );

  always @* begin
    assume (environment);
`ifdef COVER
    start_sent: cover (reached[6]);
    issue_sent: cover (reached[5]);
    drain_sent: cover (reached[4]);
    unload_sent: cover (reached[3]);
    load_sent: cover (reached[2]);
    accumulate_sent: cover (reached[1]);
    unload_returned: cover (reached[0]);
`else
    slice_gates: assert (slice_gates_open);
    stage_gates: assert (stage_gates_open);
    slice_capture: assert (slices_take);
`ifndef NO_INVARIANTS
    induction_invariants: assert (invariants);
`endif
`endif
  end

endmodule
