// Core half of the register handshake: performs each request once and acknowledges it.
// The request fields are copied into clk registers on the cycle the synchronized
// request is first seen, the access goes out on the next cycle, and acknowledge
// then stays high with the read data held until request falls.
module sge_ring_handshake_core (
  input  logic        clk,
  input  logic        handshake_reset,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_register,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // Assertions arm at the first reset, because a random start state may break
  // any invariant before it. This register feeds nothing but assertions.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (handshake_reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  logic request_sync;
  logic access_clk;
  logic read_clk;

  sge_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // access and acknowledge
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      reg_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_valid <= request_sync && !reg_valid && !acknowledge;
      if (reg_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The ring fields are quiet while request is high, so one enable from the
  // synchronized request is enough to copy them.
  always_ff @(posedge clk) begin
    if (request_sync && !reg_valid && !acknowledge) begin
      reg_write <= request_write;
    end
  end

  // Access fields and read data
  // Both keep their own load conditions behind the gates, so an edge passed
  // during reset copies nothing that the free-running clock did not, and the
  // read data stays still while the ring half may be taking it.
  sge_clock_gate u_access_gate (
    .clk(clk),
    .enable((request_sync && !reg_valid && !acknowledge) || handshake_reset),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (request_sync && !reg_valid && !acknowledge) begin
      reg_addr <= request_register;
      reg_wdata <= request_data;
    end
  end

  sge_clock_gate u_read_gate (
    .clk(clk),
    .enable((reg_valid && !reg_write) || handshake_reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reg_valid && !reg_write) begin
      acknowledge_data <= reg_rdata;
    end
  end

  // handshake rules
  access_is_one_cycle: assert property (
    @(posedge clk) disable iff (!checks_armed || handshake_reset !== 1'b0)
    reg_valid |=> !reg_valid
  );

  read_data_stable_while_acknowledged: assert property (
    @(posedge clk) disable iff (!checks_armed || handshake_reset !== 1'b0)
    acknowledge && $past(acknowledge) |-> $stable(acknowledge_data)
  );

endmodule
