// Register ring node: frame stage on ring_clk and the handshake that carries accesses to clk.
// Each half of the handshake is held in reset by its own domain's reset and by the
// other domain's reset brought over through a synchronizer. The core half only leaves
// reset after the ring half has, so an access raised before either reset is dropped
// on both sides and is never performed twice.
module sge_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic ring_rst_n_sync;
  logic ring_reset;
  logic core_reset_ring;
  logic ring_half_reset;
  logic ring_rst_n_core;
  logic core_reset_core;
  logic core_half_reset;

  logic        node_free;
  logic        read_running;
  logic        result_waiting;
  logic [31:0] read_result;
  logic        access_start;
  logic        access_write;
  logic [7:0]  access_register;
  logic        result_collected;

  logic        request;
  logic        request_write;
  logic [7:0]  request_register;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;

  // ring domain resets
  sge_sync u_ring_reset_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_rst_n_sync)
  );

  sge_sync u_core_reset_ring_sync (
    .clk(ring_clk),
    .d(core_rst),
    .q(core_reset_ring)
  );

  assign ring_reset = !ring_rst_n_sync;

  // The half reset is not registered again: every ring cycle here adds a ring
  // period to the shortest core reset that still reaches the ring half in time.
  assign ring_half_reset = ring_reset || core_reset_ring;

  // core domain reset, each ring term brought back on its own synchronizer
  sge_sync u_ring_reset_core_sync (
    .clk(clk),
    .d(ring_rst_n_sync),
    .q(ring_rst_n_core)
  );

  sge_sync u_core_reset_core_sync (
    .clk(clk),
    .d(core_reset_ring),
    .q(core_reset_core)
  );

  always_ff @(posedge clk) begin
    core_half_reset <= core_rst || !ring_rst_n_core || core_reset_core;
  end

  sge_ring_frame u_frame (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .node_free(node_free),
    .read_running(read_running),
    .result_waiting(result_waiting),
    .core_in_reset(ring_half_reset),
    .read_result(read_result),
    .access_start(access_start),
    .access_write(access_write),
    .access_register(access_register),
    .result_collected(result_collected)
  );

  sge_ring_handshake_ring u_handshake_ring (
    .ring_clk(ring_clk),
    .handshake_reset(ring_half_reset),
    .ring_in_data(ring_in_data),
    .access_start(access_start),
    .access_write(access_write),
    .access_register(access_register),
    .result_collected(result_collected),
    .node_free(node_free),
    .read_running(read_running),
    .result_waiting(result_waiting),
    .read_result(read_result),
    .request(request),
    .request_write(request_write),
    .request_register(request_register),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data)
  );

  sge_ring_handshake_core u_handshake_core (
    .clk(clk),
    .handshake_reset(core_half_reset),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_register(request_register),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

endmodule
