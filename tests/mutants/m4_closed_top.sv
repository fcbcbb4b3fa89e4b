// Formal wrapper on the global clock: clk toggles every step, so one clk cycle is two steps
module m4_closed_top ();

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  wire environment;
  wire ready_same;
  wire ready_read_same;
  wire read_after_reset;
  wire issue_rule;
  wire reset_takes;
  wire units_same;
  wire invariants;
  wire [5:0] reached;

  m4_closed u_harness (
    .clk(clk),
    .environment(environment),
    .ready_same(ready_same),
    .ready_read_same(ready_read_same),
    .read_after_reset(read_after_reset),
    .issue_rule(issue_rule),
    .reset_takes(reset_takes),
    .units_same(units_same),
    .invariants(invariants),
    .reached(reached)
  );

  always @* begin
    assume (environment);
`ifdef COVER
    replays_reset: cover (reached[5]);
    queues_apart: cover (reached[4]);
    ready_apart: cover (reached[3]);
    prime_exit: cover (reached[2]);
    issue_taken: cover (reached[1]);
    layer_ended: cover (reached[0]);
`elsif CONTROL
    ready_read: assert (ready_read_same);
`else
    ready_and: assert (ready_same);
    ready_read: assert (ready_read_same);
    ready_unread: assert (read_after_reset);
    issue_while_ready: assert (issue_rule);
    replay_reset: assert (reset_takes);
    slice_units: assert (units_same);
`ifndef NO_INVARIANTS
    induction_invariants: assert (invariants);
`endif
`endif
  end

endmodule
