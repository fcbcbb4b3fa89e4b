// Clock enables of the slices and the top's gated stages
module sge_clock_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic layer_active,
  input  logic link_busy,
  output logic clock_en,
  output logic clocks_ready,
  output logic xbar_clk,
  output logic gather_clk,
  output logic wgrad_clk
);

  // Cycles the clocks stay on after the last demand
  localparam int HOLD_CYCLES = 8;

  // Cycles between raising the enables and the first start or request
  localparam int READY_CYCLES = 4;

  logic                            demand;
  logic [$clog2(HOLD_CYCLES+1)-1:0] hold_count;
  logic [$clog2(READY_CYCLES+1)-1:0] on_count;
  logic                            gate_enable;

  assign demand = layer_active || link_busy;

  // Enable with hold-off
  always_ff @(posedge clk) begin
    if (rst) begin
      clock_en <= 1'b0;
      hold_count <= '0;
    end else if (demand) begin
      clock_en <= 1'b1;
      hold_count <= HOLD_CYCLES[$bits(hold_count)-1:0];
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end else begin
      clock_en <= 1'b0;
    end
  end

  // Cycles since the enables rose
  always_ff @(posedge clk) begin
    if (rst || !clock_en) begin
      on_count <= '0;
    end else if (on_count != READY_CYCLES[$bits(on_count)-1:0]) begin
      on_count <= on_count + 1'b1;
    end
  end

  // Ready only while the enables are up: on the edge at which clock_en falls,
  // on_count still holds READY_CYCLES for one cycle, and a start or request
  // sent then would reach shut gates. A demand in that cycle raises the
  // enables again and waits READY_CYCLES afresh.
  assign clocks_ready = clock_en && (on_count == READY_CYCLES[$bits(on_count)-1:0]);

  // Top stage gates, held open during reset
  assign gate_enable = clock_en || rst;

  sge_clock_gate u_xbar_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(xbar_clk)
  );

  sge_clock_gate u_gather_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gather_clk)
  );

  sge_clock_gate u_wgrad_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(wgrad_clk)
  );

endmodule
