// Landing queue for one slice's gradients, with its credit return
module sge_top_grad_queue
  import sge_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        grad_valid,
  input  logic        grad_null,
  input  logic [31:0] grad_data,
  input  logic        pop,
  output logic        ready,
  output logic        head_null,
  output logic [31:0] head_data,
  output logic        grad_credit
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

  localparam int DEPTH = SGE_GRAD_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                    landing_valid;
  logic                    landing_null;
  logic [31:0]             landing_data;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [DEPTH-1:0]        entry_enable;
  logic [DEPTH-1:0]        entry_clk;
  logic [32:0]             entry_data [DEPTH];

  // Landing register, beside the slice
  always_ff @(posedge clk) begin
    if (rst) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= grad_valid;
    end
  end

  always_ff @(posedge clk) begin
    landing_null <= grad_null;
    landing_data <= grad_data;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (landing_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(landing_valid) - COUNT_BITS'(pop);
    end
  end

  assign ready = (count != '0);
  assign {head_null, head_data} = entry_data[read_pointer];

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [32:0] value;

    assign entry_enable[entry] = (landing_valid && (write_pointer == POINTER_BITS'(entry))) || rst;

    sge_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      value <= {landing_null, landing_data};
    end

    assign entry_data[entry] = value;
  end

  // Credit return for each entry taken
  always_ff @(posedge clk) begin
    if (rst) begin
      grad_credit <= 1'b0;
    end else begin
      grad_credit <= pop;
    end
  end

  // The slice never sends more than its credits
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) landing_valid |-> (count < COUNT_BITS'(DEPTH)) || pop);
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) pop |-> ready);

endmodule
