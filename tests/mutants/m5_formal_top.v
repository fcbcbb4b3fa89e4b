// Formal wrapper on the global clock: clk toggles every step, so one clk cycle is two steps
module m5_formal_top ();

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  wire holds;
  wire environment;

  `HARNESS u_harness (
    .clk(clk),
    .holds(holds),
    .environment(environment)
  );

  always @* begin
    assume (environment);
    assert (holds);
  end

endmodule
