// Slice reset, root clock gate and control port registers
module sge_slice_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctrl_clock_en,
  input  logic        ctrl_start,
  input  logic        ctrl_issue_en,
  input  logic [10:0] ctrl_entries,
  // ROWS is 1 to 128 and the replay counts rows modulo 128, so bit 7 adds nothing.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [6:0]  ctrl_rows,
  // verilator lint_on UNUSEDSIGNAL
  output logic        gated_clk,
  output logic        rst,
  output logic        start,
  output logic        issue,
  output logic [10:0] entries,
  output logic [6:0]  rows
);

  logic clock_en_q;

  // ungated branch
  always_ff @(posedge clk) begin
    rst <= !rst_n;
    clock_en_q <= ctrl_clock_en;
  end

  // Reset forces the gate open so that gated registers see edges while it is asserted.
  sge_clock_gate u_root_gate (
    .clk(clk),
    .enable(clock_en_q | rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // control port registers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      start <= 1'b0;
      issue <= 1'b0;
    end else begin
      start <= ctrl_start;
      issue <= ctrl_issue_en;
    end
  end

  always_ff @(posedge gated_clk) begin
    entries <= ctrl_entries;
    rows <= ctrl_rows;
  end

endmodule
