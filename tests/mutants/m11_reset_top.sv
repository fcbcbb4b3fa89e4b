// Formal wrapper for m11_reset: clk is a free input, as in the wrapper of m11_gather
module m11_reset_top (
  input clk
);

  wire environment;
  wire cleared;
  wire released;

  m11_reset u_harness (
    .clk(clk),
    .environment(environment),
    .cleared(cleared),
    .released(released)
  );

  always @* begin
    assume (environment);
`ifdef COVER
    slice_released: cover (released);
`else
    reset_chain: assert (cleared);
`endif
  end

endmodule
