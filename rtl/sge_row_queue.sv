// Output-gradient rows and the prefetched queue of the next rows in replay order.
// The queue reads ahead from row ROWS-1 downward (modulo 128) and keeps its head in
// slot 0, where the issuing entry picks it up. An entry with row_first moves the queue
// on, and the prefetch refills it at one row a cycle, so single-entry rows issue at
// full rate.
module sge_row_queue #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [6:0]  rows,
  input  logic        fetch_enable,
  input  logic        load_valid,
  input  logic [6:0]  load_row,
  input  logic [63:0] load_data,
  input  logic        advance,
  output logic [63:0] head,
  output logic        full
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

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [6:0]            fetch_row;
  logic                  fetch;
  logic                  fetch_pending;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] write_index;
  logic [63:0]           read_data;
  logic [63:0]           slots [DEPTH];

  // prefetch
  assign reserved = count + COUNT_BITS'(fetch_pending);
  assign fetch = fetch_enable && !start && (reserved < COUNT_BITS'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= 1'b0;
      fetch_row <= '0;
    end else begin
      fetch_pending <= fetch;
      if (start) begin
        fetch_row <= rows - 7'd1;
      end else if (fetch) begin
        fetch_row <= fetch_row - 7'd1;
      end
    end
  end

  sge_sram_128x64 u_rows (
    .clk(clk),
    .ce(fetch || load_valid),
    .we(load_valid),
    .addr(load_valid ? load_row : fetch_row),
    .wdata(load_data),
    .rdata(read_data)
  );

  // queue, head in slot 0
  assign write_index = count - COUNT_BITS'(advance);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(fetch_pending) - COUNT_BITS'(advance);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fetch_pending && write_index == COUNT_BITS'(i)) begin
        slots[i] <= read_data;
      end else if (advance && i < DEPTH - 1) begin
        slots[i] <= slots[(i + 1) % DEPTH];
      end
    end
  end

  assign head = slots[0];
  assign full = count == COUNT_BITS'(DEPTH);

  // invariants
  head_present: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) advance |-> count != '0);
  no_overflow: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) reserved <= COUNT_BITS'(DEPTH));

endmodule
