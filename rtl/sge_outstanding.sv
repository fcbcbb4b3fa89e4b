// In-order queue of issued slots waiting for their activation rows.
// A null slot leaves as soon as it reaches the head. A nonzero leaves with the row that
// arrives on gather_in, which always finds it at the head (see the depth note below).
// One slot a cycle goes to the lanes, with the gather_in register as their input.
module sge_outstanding (
  input  logic        clk,
  input  logic        rst,
  input  logic        slot_valid,
  input  logic        slot_null,
  input  logic [63:0] slot_row,
  input  logic        gather_in_valid,
  input  logic [63:0] gather_in_data,
  output logic        lane_valid,
  output logic        lane_null,
  output logic [63:0] lane_row,
  output logic [63:0] lane_activation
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

  // The top holds at most SGE_XBAR_GROUPS groups that are not yet granted, and it grants
  // one group a cycle at most. A slot leaves at most six edges after its grant, so at most
  // six granted slots are still here. The same count shows that every older slot has left
  // by the time a row returns, so returns need no queue of their own.
  localparam int DEPTH = SGE_XBAR_GROUPS + 6;
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(STORE + 1);

  logic                    gather_valid_q;
  logic [63:0]             gather_data_q;
  logic                    head_valid;
  logic                    head_null;
  logic [63:0]             head_row;
  logic                    head_free;
  logic                    store_empty;
  logic                    store_write;
  logic                    store_read;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   store_count;
  logic                    store_null [STORE];
  logic [63:0]             store_row [STORE];

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(STORE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // gather_in port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid_q <= 1'b0;
    end else begin
      gather_valid_q <= gather_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    gather_data_q <= gather_in_data;
  end

  // slot leaves to the lanes
  assign lane_valid = head_valid && (head_null || gather_valid_q);
  assign lane_null = head_null;
  assign lane_row = head_row;
  assign lane_activation = gather_data_q;

  // head register, refilled from the store or straight from the issue
  assign head_free = lane_valid || !head_valid;
  assign store_empty = store_count == '0;
  assign store_read = head_free && !store_empty;
  assign store_write = slot_valid && !(head_free && store_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= !store_empty || slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_null <= store_empty ? slot_null : store_null[read_pointer];
      head_row <= store_empty ? slot_row : store_row[read_pointer];
    end
  end

  // store
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (store_read) begin
        read_pointer <= next_pointer(read_pointer);
      end
      store_count <= store_count + COUNT_BITS'(store_write) - COUNT_BITS'(store_read);
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      store_null[write_pointer] <= slot_null;
      store_row[write_pointer] <= slot_row;
    end
  end

  // invariants
  no_overflow: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    store_write |-> store_count < COUNT_BITS'(STORE) || store_read);
  return_meets_head: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    gather_valid_q |-> head_valid && !head_null);

endmodule
