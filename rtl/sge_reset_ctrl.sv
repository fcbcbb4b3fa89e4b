// Core reset synchronizer and the slice reset registers
module sge_reset_ctrl
  import sge_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  core_rst,
  output logic [SGE_SLICES-1:0] slice_rst_n
);

  logic reset_request;

  assign reset_request = !rst_n;

  sge_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(reset_request),
    .q(core_rst)
  );

  // One register for each slice, placed beside its reset pin. The slice
  // adds its own register, so a slice leaves reset one edge after the top.
  always_ff @(posedge clk) begin
    slice_rst_n <= {SGE_SLICES{!core_rst}};
  end

endmodule
