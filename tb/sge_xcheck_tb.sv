`timescale 1ns/1ps
// Reset from an unknown start: one minimum-length reset must leave every control output known
module sge_xcheck_tb;
  import sge_pkg::*;

  localparam real CLK_PERIOD = 0.952;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_START = 5.3;
  localparam real RESET_LENGTH = 40.0;
  localparam int IDLE_CYCLES = 300;
  localparam int RING_TRIES = 40;
  localparam int REPORT_LIMIT = 20;
  localparam logic [31:0] ID_VALUE = 32'h5347_4501;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_COLLECT = 2'd2;
  localparam logic [1:0] RESP_DONE = 2'd1;
  localparam logic [1:0] RESP_BUSY = 2'd2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         router_rx_tready;
  logic         router_tx_tvalid;
  logic         router_tx_tlast;
  logic         wgrad_tvalid;
  logic [31:0]  wgrad_tkeep;
  logic         wgrad_tlast;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [67:0]  scan_out;

  bit core_checking = 0;
  bit ring_checking = 0;
  int unknowns = 0;
  int unknown_samples [string];
  real first_unknown [string];
  int errors = 0;
  int checked_cycles = 0;
  int held_gates = 0;
  int closed_gates = 0;
  logic [31:0] id_read = 'x;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  sge_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .router_rx_tvalid(1'b0),
    .router_rx_tready(router_rx_tready),
    .router_rx_tdata(128'd0),
    .router_rx_tlast(1'b0),
    .router_tx_tvalid(router_tx_tvalid),
    .router_tx_tready(1'b1),
    .router_tx_tdata(),
    .router_tx_tlast(router_tx_tlast),
    .wgrad_tvalid(wgrad_tvalid),
    .wgrad_tready(1'b1),
    .wgrad_tdata(),
    .wgrad_tkeep(wgrad_tkeep),
    .wgrad_tlast(wgrad_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(68'd0),
    .scan_out(scan_out)
  );

  // Every clock gate starts closed. Its output is held low until reset has
  // made its enable known, so gated registers see no edge from an unknown gate.
  bind sge_clock_gate sge_xcheck_gate_hold u_hold (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("XCHECK ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check_known(input string name, input logic [67:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name] = $realtime;
        fail($sformatf("%s unknown (%0h)", name, value));
      end
      unknown_samples[name]++;
    end
  endfunction

  // Core control outputs, top ports and slice ports
  always @(negedge clk) begin
    if (core_checking) begin
      checked_cycles++;
      check_known("router_rx_tready", 68'(router_rx_tready));
      check_known("router_tx_tvalid", 68'(router_tx_tvalid));
      check_known("router_tx_tlast", 68'(router_tx_tlast));
      check_known("wgrad_tvalid", 68'(wgrad_tvalid));
      check_known("wgrad_tlast", 68'(wgrad_tlast));
      check_known("wgrad_tkeep", 68'(wgrad_tkeep));
      check_known("scan_out", scan_out);
      for (int slice = 0; slice < SGE_SLICES; slice++) begin
        check_known($sformatf("u_slice%0d.req_out_valid", slice), 68'(dut.req_out_valid[slice]));
        check_known($sformatf("u_slice%0d.gather_out_valid", slice), 68'(dut.gather_out_valid[slice]));
        check_known($sformatf("u_slice%0d.grad_valid", slice), 68'(dut.grad_valid[slice]));
        check_known($sformatf("u_slice%0d.status_ready", slice), 68'(dut.status_ready[slice]));
        check_known($sformatf("u_slice%0d.status_acc_idle", slice), 68'(dut.status_acc_idle[slice]));
      end
    end
  end

  // Ring output
  always @(negedge ring_clk) begin
    if (ring_checking)
      check_known("ring_out_valid", 68'(ring_out_valid));
  end

  // One ring packet to this node; returns the answer and the data beat that came back
  task automatic ring_packet(input logic [1:0] op, output logic [1:0] answer, output logic [31:0] data_back);
    logic header_valid;
    logic [31:0] header_back;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {op, 17'd0, 2'd0, 3'd0, 8'h00};
    @(negedge ring_clk);
    ring_in_data = '0;
    header_valid = ring_out_valid;
    header_back = ring_out_data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (header_valid !== 1'b1 || ring_out_valid !== 1'b1)
      fail($sformatf("ring packet came back with valid %b then %b", header_valid, ring_out_valid));
    answer = header_back[12:11];
    data_back = ring_out_data;
  endtask

  // Read ID: a read, then collects until one is answered done
  task automatic read_id();
    logic [1:0] answer;
    logic [31:0] data_back;
    int tries;
    tries = 0;
    do begin
      ring_packet(OP_READ, answer, data_back);
      tries++;
    end while (answer === RESP_BUSY && tries < RING_TRIES);
    if (answer !== RESP_DONE) begin
      fail($sformatf("ring read of ID answered %b after %0d tries", answer, tries));
      return;
    end
    tries = 0;
    do begin
      ring_packet(OP_COLLECT, answer, data_back);
      tries++;
    end while (answer === RESP_BUSY && tries < RING_TRIES);
    if (answer !== RESP_DONE) begin
      fail($sformatf("ring collect of ID answered %b after %0d tries", answer, tries));
      return;
    end
    id_read = data_back;
    if (id_read !== ID_VALUE)
      fail($sformatf("ID read %h, expected %h", id_read, ID_VALUE));
  endtask

  initial begin
    // The design's assertions hold only from its first reset on. Several
    // disable on rst, which is unknown until the synchronizer has flushed.
    $assertoff(0, dut);

    // Unknown start
    #(RESET_START - 0.1);
    if (!$isunknown(dut.req_out_valid) || !$isunknown(dut.status_ready))
      fail("slice control registers are known before reset; the start is not unknown");
    #0.1;

    // Minimum reset on both domains
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_checking = 1;
    ring_checking = 1;
    $asserton(0, dut);
    if (closed_gates == 0)
      fail("no clock gate was held closed at the start");
    if (held_gates != 0)
      fail($sformatf("%0d clock gates still have an unknown enable at the end of reset", held_gates));

    // Idle, then one register read
    repeat (IDLE_CYCLES) @(posedge clk);
    read_id();
    repeat (20) @(posedge clk);

    if (errors == 0 && checked_cycles > IDLE_CYCLES) begin
      $display("PASS xcheck: 0 unknown control outputs over %0d clk cycles after a %0.0f ns reset, %0d gates closed at start, ID %h",
               checked_cycles, RESET_LENGTH, closed_gates, id_read);
    end else begin
      foreach (unknown_samples[name])
        $display("XCHECK unknown: %s in %0d samples from %0.3f ns", name, unknown_samples[name], first_unknown[name]);
      $display("FAIL xcheck: %0d control outputs unknown in %0d samples, %0d errors over %0d clk cycles, %0d gates closed at start, ID %h",
               unknown_samples.num(), unknowns, errors, checked_cycles, closed_gates, id_read);
      $error("reset leaves unknown control state");
    end
    $finish;
  end

endmodule

// Holds one clock gate closed while its enable is unknown
module sge_xcheck_gate_hold (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  initial begin
    sge_xcheck_tb.closed_gates++;
    sge_xcheck_tb.held_gates++;
    force sge_clock_gate.gated_clk = 1'b0;
    wait ((enable | test_enable) !== 1'bx && clk === 1'b0);
    release sge_clock_gate.gated_clk;
    sge_xcheck_tb.held_gates--;
  end

endmodule
