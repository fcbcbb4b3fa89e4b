// Group queue of the request crossbar, one clock gate for each entry.
// The low HEAD_WIDTH bits of the head entry are read from a register of their
// own (head_copy), so that the grant logic starts from a flop and not from the
// read mux. The other bits come through the read mux (head_rest).
module sge_xbar_group_queue #(
  parameter int WIDTH = 8,
  parameter int HEAD_WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic                  push,
  input  logic                  pop,
  input  logic [WIDTH-1:0]      write_data,
  output logic [WIDTH-HEAD_WIDTH-1:0] head_rest,
  output logic [HEAD_WIDTH-1:0] head_copy,
  output logic                  empty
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

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] next_read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [DEPTH-1:0]        entry_enable;
  logic [DEPTH-1:0]        entry_clk;
  logic [WIDTH-1:0]        entry_data [DEPTH];
  logic [HEAD_WIDTH-1:0]   following_copy;

  // Pointers
  assign next_read_pointer = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= next_read_pointer;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign empty = (count == '0);
  assign head_rest = entry_data[read_pointer][WIDTH-1:HEAD_WIDTH];

  // Entries
  // Every group in the input stage is written at the write pointer, even
  // one that leaves at once, so the gate enables come straight from
  // registers. The pointer moves only on a push.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [WIDTH-1:0] value;

    assign entry_enable[entry] = (write && (write_pointer == POINTER_BITS'(entry))) || rst;

    sge_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      value <= write_data;
    end

    assign entry_data[entry] = value;
  end

  // Head copy
  // After a pop the next head is the following entry, or the group being
  // written this cycle when that entry is its slot.
  assign following_copy = (write && (write_pointer == next_read_pointer)) ? write_data[HEAD_WIDTH-1:0] : entry_data[next_read_pointer][HEAD_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (pop) begin
      head_copy <= following_copy;
    end else if (empty) begin
      head_copy <= write_data[HEAD_WIDTH-1:0];
    end
  end

  // Queue bounds
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) write |-> (count < COUNT_BITS'(DEPTH)));
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) push |-> write);
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) pop |-> !empty);
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) count <= COUNT_BITS'(DEPTH));
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) !empty |-> (head_copy == entry_data[read_pointer][HEAD_WIDTH-1:0]));

endmodule
