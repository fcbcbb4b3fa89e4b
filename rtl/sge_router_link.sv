// Router link: decodes command headers on router_rx and runs loads and unloads one at a time.
// The load and unload units supply at most one slice request a cycle, which is
// registered here as the request crossbar's input stage for source 8. Packets with
// another CMD, and the beats that an unload header leaves before tlast, are taken
// and dropped.
module sge_router_link (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         router_rx_tvalid,
  output logic         router_rx_tready,
  input  logic [127:0] router_rx_tdata,
  input  logic         router_rx_tlast,
  output logic         router_tx_tvalid,
  input  logic         router_tx_tready,
  output logic [127:0] router_tx_tdata,
  output logic         router_tx_tlast,
  input  logic         layer_active,
  input  logic         clocks_ready,
  output logic         link_busy,
  output logic         load_valid,
  output logic [2:0]   load_slice,
  output logic [1:0]   load_op,
  output logic [10:0]  load_addr,
  output logic [63:0]  load_data,
  input  logic         unload_valid,
  input  logic [63:0]  unload_data
);

  // Assertions arm at the first reset, because a random start state may break
  // any invariant before it. This register feeds nothing but assertions.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  import sge_pkg::*;

  localparam logic [3:0] CMD_LOAD = 4'd1;
  localparam logic [3:0] CMD_UNLOAD = 4'd2;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    UNLOAD,
    DISCARD
  } state_t;

  state_t state;
  logic   unload_header_last;

  logic [3:0]  header_command;
  logic [2:0]  header_slice;
  logic [1:0]  header_memory;
  logic [8:0]  header_address;
  logic [10:0] header_count;

  logic header_taken;
  logic start_load;
  logic start_unload;

  logic         load_ready;
  logic         load_beat;
  logic         load_write_valid;
  logic [10:0]  load_write_address;
  logic [63:0]  load_write_data;
  logic         data_clk;
  logic         header_clk;
  logic         stage_clk;
  logic [1:0]   stage_op;
  logic [10:0]  stage_addr;
  logic         load_done;
  logic         unload_request_valid;
  logic [8:0]   unload_request_address;
  logic         unload_done;

  // header fields
  assign header_command = router_rx_tdata[3:0];
  assign header_slice = router_rx_tdata[6:4];
  assign header_memory = router_rx_tdata[8:7];
  assign header_address = router_rx_tdata[17:9];
  assign header_count = router_rx_tdata[28:18];

  // rx handshake
  always_comb begin
    case (state)
      IDLE: router_rx_tready = !layer_active;
      LOAD: router_rx_tready = load_ready;
      DISCARD: router_rx_tready = 1'b1;
      default: router_rx_tready = 1'b0;
    endcase
    if (rst) begin
      router_rx_tready = 1'b0;
    end
  end

  assign header_taken = (state == IDLE) && router_rx_tvalid && router_rx_tready;
  assign start_load = header_taken && (header_command == CMD_LOAD);
  assign start_unload = header_taken && (header_command == CMD_UNLOAD);
  assign load_beat = (state == LOAD) && router_rx_tvalid;
  assign link_busy = header_taken || (state != IDLE);

  // command sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_unload) begin
            state <= UNLOAD;
          end else if (header_taken && !router_rx_tlast) begin
            if (start_load) begin
              state <= LOAD;
            end else begin
              state <= DISCARD;
            end
          end
        end
        LOAD: begin
          if (load_done) begin
            state <= IDLE;
          end
        end
        UNLOAD: begin
          if (unload_done) begin
            if (unload_header_last) begin
              state <= IDLE;
            end else begin
              state <= DISCARD;
            end
          end
        end
        default: begin
          if (router_rx_tvalid && router_rx_tlast) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_taken) begin
      unload_header_last <= router_rx_tlast;
    end
  end

  // The gated registers keep their own load conditions, so an edge that a
  // gate passes for reset or scan shift does no more than the free-running
  // clock did.
  sge_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_taken || rst),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (header_taken) begin
      load_slice <= header_slice;
    end
  end

  sge_load_unit u_load (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(start_load),
    .start_memory(header_memory),
    .start_address(header_address),
    .start_count(header_count),
    .clocks_ready(clocks_ready),
    .beat_ready(load_ready),
    .beat_valid(load_beat),
    .beat_data(router_rx_tdata),
    .beat_last(router_rx_tlast),
    .write_valid(load_write_valid),
    .write_address(load_write_address),
    .write_data(load_write_data),
    .done(load_done)
  );

  sge_unload_unit u_unload (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(start_unload),
    .start_column(header_address[7:0]),
    .start_count(header_count),
    .clocks_ready(clocks_ready),
    .request_valid(unload_request_valid),
    .request_address(unload_request_address),
    .unload_valid(unload_valid),
    .unload_data(unload_data),
    .tx_tvalid(router_tx_tvalid),
    .tx_tready(router_tx_tready),
    .tx_tdata(router_tx_tdata),
    .tx_tlast(router_tx_tlast),
    .done(unload_done)
  );

  // request crossbar input stage, source 8
  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= load_write_valid || unload_request_valid;
    end
  end

  // Between requests the stage follows the load unit's address and would load
  // the same value on every edge, so its gate opens only on an edge that
  // changes the operation or the address.
  always_comb begin
    if (unload_request_valid) begin
      stage_op = OP_UNLOAD;
      stage_addr = {2'b00, unload_request_address};
    end else begin
      stage_op = OP_LOAD;
      stage_addr = load_write_address;
    end
  end

  sge_clock_gate u_stage_gate (
    .clk(clk),
    .enable(({stage_op, stage_addr} != {load_op, load_addr}) || rst),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    load_op <= stage_op;
    load_addr <= stage_addr;
  end

  sge_clock_gate u_data_gate (
    .clk(clk),
    .enable(load_write_valid || rst),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    load_data <= load_write_data;
  end

  // request rules
  one_request_a_cycle: assert property (
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    !(load_write_valid && unload_request_valid)
  );

  no_request_before_clocks: assert property (
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    (load_write_valid || unload_request_valid) |-> clocks_ready
  );

  unload_returns_after_five_edges: assert property (
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    unload_valid == $past(load_valid && load_op == OP_UNLOAD, 5)
  );

  no_header_during_layer: assert property (
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    header_taken |-> !layer_active
  );

endmodule
