// Ring half of the register handshake: holds one access and its read result.
// An accepted access waits for its write data beat and for the acknowledge of the
// previous transfer to fall, then raises request and keeps the fields still until
// the acknowledge comes back. A read then parks its result until it is collected.
module sge_ring_handshake_ring (
  input  logic        ring_clk,
  input  logic        handshake_reset,
  input  logic [31:0] ring_in_data,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [7:0]  access_register,
  input  logic        result_collected,
  output logic        node_free,
  output logic        read_running,
  output logic        result_waiting,
  output logic [31:0] read_result,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_register,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  // Assertions arm at the first reset, because a random start state may break
  // any invariant before it. This register feeds nothing but assertions.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ring_clk) begin
    if (handshake_reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  typedef enum logic [1:0] {
    FREE,
    STARTING,
    REQUESTING,
    RESULT
  } state_t;

  state_t state;
  logic   data_beat;
  logic   acknowledge_sync;

  sge_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // node state
  always_ff @(posedge ring_clk) begin
    if (handshake_reset) begin
      state <= FREE;
      request <= 1'b0;
      data_beat <= 1'b0;
    end else begin
      data_beat <= access_start;
      case (state)
        FREE: begin
          if (access_start) begin
            state <= STARTING;
          end
        end
        STARTING: begin
          if (!data_beat && !acknowledge_sync) begin
            state <= REQUESTING;
            request <= 1'b1;
          end
        end
        REQUESTING: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            if (request_write) begin
              state <= FREE;
            end else begin
              state <= RESULT;
            end
          end
        end
        RESULT: begin
          if (result_collected) begin
            state <= FREE;
          end
        end
        default: begin
          state <= FREE;
        end
      endcase
    end
  end

  // request fields
  always_ff @(posedge ring_clk) begin
    if (access_start) begin
      request_write <= access_write;
      request_register <= access_register;
    end
  end

  // Write data is the beat right after the accepted header, one ring cycle before
  // request can rise, so the fields settle ahead of the request synchronizer.
  always_ff @(posedge ring_clk) begin
    if (data_beat) begin
      request_data <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == REQUESTING && acknowledge_sync && !request_write) begin
      read_result <= acknowledge_data;
    end
  end

  assign node_free = (state == FREE);
  assign read_running = !request_write && (state == STARTING || state == REQUESTING);
  assign result_waiting = (state == RESULT);

  // handshake rules
  request_rises_after_acknowledge_falls: assert property (
    @(posedge ring_clk) disable iff (!checks_armed || handshake_reset !== 1'b0)
    $rose(request) |-> $past(!acknowledge_sync)
  );

  request_fields_stable: assert property (
    @(posedge ring_clk) disable iff (!checks_armed || handshake_reset !== 1'b0)
    request && $past(request) |-> $stable({request_write, request_register, request_data})
  );

  start_only_when_free: assert property (
    @(posedge ring_clk) disable iff (!checks_armed || handshake_reset !== 1'b0)
    access_start |-> node_free
  );

endmodule
