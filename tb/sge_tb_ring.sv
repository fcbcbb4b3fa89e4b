`timescale 1ns/1ps
// Register ring master: drives beats on ring_clk and checks what the node passes on
module sge_tb_ring
  import sge_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam int RESET_GRACE = 3;

  bit checking = 0;
  int reset_cycles = 0;
  longint ring_cycle = 0;

  int dropped_packets = 0;

  // set to drive the next stream at once instead of after the next edge
  bit immediate = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // +ring_trace prints every cycle
  bit trace = 0;

  initial
    trace = $test$plusargs("ring_trace");

  // Beats are driven and the node's output read at falling edges, away from the rising edge.
  always @(negedge ring_clk) begin
    if (trace)
      $display("RING %0.3f in %b %08h out %b %08h reset %b", $realtime, ring_in_valid, ring_in_data, ring_out_valid,
               ring_out_data, ring_rst_n);
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n)
      reset_cycles = reset_cycles + 1;
    else
      reset_cycles = 0;
    if (checking && !ring_rst_n && reset_cycles >= RESET_GRACE && ring_out_valid !== 1'b0)
      fail("ring_out_valid high during ring reset");
    if (checking && ring_rst_n && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
  end

  // Drive {valid, data} beats on consecutive cycles; the node returns each one cycle later.
  // With immediate set the first beat goes out at once, for the first cycle after a reset.
  task automatic stream(input logic [32:0] beats_in [$], output logic [32:0] beats_out [$]);
    beats_out = {};
    if (!immediate)
      @(negedge ring_clk);
    immediate = 0;
    for (int index = 0; index <= beats_in.size(); index++) begin
      if (index > 0)
        beats_out.push_back({ring_out_valid === 1'b1, ring_out_data});
      if (index < beats_in.size()) begin
        ring_in_valid = beats_in[index][32];
        ring_in_data = beats_in[index][31:0];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        break;
      end
      @(posedge ring_clk);
      @(negedge ring_clk);
    end
  endtask

  // What the node must pass on for a header, apart from the answer of an addressed one.
  function automatic bit header_passed_ok(input logic [31:0] sent, input logic [31:0] seen);
    logic [16:0] hop;
    hop = sent[29:13];
    if (seen[31:30] != sent[31:30] || seen[10:0] != sent[10:0])
      return 0;
    if (hop == 17'd0)
      return seen[29:13] == HOP_PASSED;
    if (hop == HOP_PASSED)
      return seen[29:13] == HOP_PASSED && seen[12:11] == sent[12:11];
    return seen[29:13] == hop - 17'd1 && seen[12:11] == sent[12:11];
  endfunction

  // Check a stream of packets (header, data pairs) against the beats that came back.
  // Returns each answer, each returned data beat and whether the packet was dropped whole.
  task automatic check_packets(input logic [32:0] sent [$], input logic [32:0] seen [$],
                               output logic [1:0] answers [$], output logic [31:0] data_back [$],
                               output bit dropped [$]);
    logic [31:0] header;
    logic [31:0] header_back;
    bit header_valid;
    bit data_valid;
    answers = {};
    data_back = {};
    dropped = {};
    for (int index = 0; index + 1 < sent.size(); index += 2) begin
      header = sent[index][31:0];
      header_back = seen[index][31:0];
      header_valid = seen[index][32];
      data_valid = seen[index + 1][32];
      answers.push_back(header_back[12:11]);
      data_back.push_back(seen[index + 1][31:0]);
      dropped.push_back(!header_valid && !data_valid);
      if (!header_valid && !data_valid) begin
        dropped_packets++;
        continue;
      end
      if (header_valid != data_valid) begin
        fail($sformatf("ring packet %08h came back with one beat", header));
        continue;
      end
      if (!header_passed_ok(header, header_back))
        fail($sformatf("ring header %08h came back as %08h", header, header_back));
      if (header[29:13] == 17'd0 && header[31:30] == OP_NONE && header_back[12:11] != RESP_NONE)
        fail($sformatf("ring none packet answered %s", response_name(header_back[12:11])));
      if (header[29:13] == 17'd0 && header[31:30] != OP_NONE && header_back[12:11] == RESP_NONE)
        fail($sformatf("ring packet %08h addressed here got no answer", header));
      if (!(header[29:13] == 17'd0 && header[31:30] == OP_COLLECT && header_back[12:11] == RESP_DONE)
          && seen[index + 1][31:0] != sent[index + 1][31:0])
        fail($sformatf("ring data beat %08h of %08h came back as %08h", sent[index + 1][31:0], header,
                       seen[index + 1][31:0]));
    end
  endtask

  // one packet, then one idle cycle
  task automatic packet(input logic [1:0] op, input logic [16:0] hop, input int register, input logic [31:0] data,
                        output logic [1:0] answer, output logic [31:0] data_out, output bit was_dropped);
    logic [32:0] sent [$];
    logic [32:0] seen [$];
    logic [1:0] answers [$];
    logic [31:0] data_back [$];
    bit dropped [$];
    sent = {};
    sent.push_back({1'b1, ring_header(op, hop, RESP_NONE, 3'(ring_cycle), register)});
    sent.push_back({1'b1, data});
    stream(sent, seen);
    check_packets(sent, seen, answers, data_back, dropped);
    answer = answers[0];
    data_out = data_back[0];
    was_dropped = dropped[0];
  endtask

  // Retry a read or write while it is busy or dropped, then collect a read's result.
  task automatic register_access(input logic [1:0] op, input int register, input logic [31:0] data,
                                 output logic [1:0] answer, output logic [31:0] value);
    logic [31:0] back;
    bit was_dropped;
    int tries;
    value = '0;
    tries = 0;
    do begin
      packet(op, 17'd0, register, data, answer, back, was_dropped);
      if (was_dropped)
        answer = RESP_NONE;
      tries++;
    end while ((answer == RESP_BUSY || answer == RESP_NONE) && tries < 300);
    if (answer != RESP_DONE) begin
      fail($sformatf("ring %s of register %02h answered %s after %0d tries", op == OP_READ ? "read" : "write",
                     register, response_name(answer), tries));
      return;
    end
    if (op != OP_READ)
      return;
    tries = 0;
    do begin
      packet(OP_COLLECT, 17'd0, register, 32'hFFFF_FFFF, answer, back, was_dropped);
      if (was_dropped)
        answer = RESP_NONE;
      tries++;
    end while ((answer == RESP_BUSY || answer == RESP_NONE) && tries < 300);
    if (answer != RESP_DONE)
      fail($sformatf("ring collect of register %02h answered %s after %0d tries", register, response_name(answer),
                     tries));
    value = back;
  endtask

  // Calls from the bench are served here, one at a time, so that each sequence exists once.
  bit call_pending = 0;
  bit call_done = 0;
  int call_kind = CALL_PACKET;
  logic [1:0] call_op = OP_NONE;
  logic [16:0] call_hop = '0;
  int call_register = 0;
  logic [31:0] call_data = '0;
  logic [32:0] call_beats [$];

  logic [1:0] result_answer = RESP_NONE;
  logic [31:0] result_data = '0;
  bit result_dropped = 0;
  logic [32:0] result_beats [$];

  initial begin
    forever begin
      wait (call_pending);
      call_pending = 0;
      case (call_kind)
        CALL_ACCESS: register_access(call_op, call_register, call_data, result_answer, result_data);
        CALL_STREAM: stream(call_beats, result_beats);
        default: packet(call_op, call_hop, call_register, call_data, result_answer, result_data, result_dropped);
      endcase
      call_done = 1;
    end
  end

endmodule
