// Gradient buffer: holds gradients in slot order and sends one per credit on the grad port
module sge_grad_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        result_valid,
  input  logic        result_null,
  input  logic [31:0] result,
  input  logic        grad_credit,
  output logic        grad_valid,
  output logic        grad_null,
  output logic [31:0] grad_data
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

  localparam int DEPTH = SGE_GRAD_LIMIT;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(SGE_GRAD_CREDITS + 1);

  logic                    credit_q;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    send;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    store_null [DEPTH];
  logic [31:0]             store_data [DEPTH];

  // grad_credit port register
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= grad_credit;
    end
  end

  // credits
  assign send = count != '0 && credits != '0;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      credits <= CREDIT_BITS'(SGE_GRAD_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_q);
    end
  end

  // FIFO, null gradients stored as zero
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (result_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(result_valid) - COUNT_BITS'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      store_null[write_pointer] <= result_null;
      store_data[write_pointer] <= result_null ? '0 : result;
    end
  end

  // grad port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      grad_valid <= 1'b0;
    end else begin
      grad_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      grad_null <= store_null[read_pointer];
      grad_data <= store_data[read_pointer];
    end
  end

  // invariants
  no_overflow: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    result_valid |-> count < COUNT_BITS'(DEPTH) || send);
  credit_bound: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    credits <= CREDIT_BITS'(SGE_GRAD_CREDITS));

endmodule
