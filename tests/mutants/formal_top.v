// Formal wrapper: the harness reports its property and its environment as two bits
module formal_top (
  input clk
);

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
