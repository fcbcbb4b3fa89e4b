// Owner side of a slice: request port registers, activation return, products, pairing and the
// accumulate loop. An accumulate reads its activation row for the fixed-latency return on gather_out
// and sends the four products w * g_s through the pairing stage into the loop. Loads and unloads come
// only while the accumulate path is idle and use the same memories.
module sge_owner
  import sge_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        req_in_valid,
  input  logic [1:0]  req_in_op,
  input  logic [10:0] req_in_addr,
  input  logic [15:0] req_in_weight,
  input  logic [63:0] req_in_data,
  input  logic        ctrl_drain,
  output logic        gather_out_valid,
  output logic [63:0] gather_out_data,
  output logic        status_acc_idle,
  output logic        load_valid,
  output logic [1:0]  load_mem,
  output logic [8:0]  load_addr,
  output logic [63:0] load_data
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

  logic         request_valid;
  logic [1:0]   request_op;
  logic [10:0]  request_address;
  logic [15:0]  request_weight;
  logic [63:0]  request_data;
  logic         request_drain;
  logic         accumulate;
  logic         load;
  logic         unload;
  logic [1:0]   load_memory;
  logic [95:0]  product_bits;
  logic [63:0]  activation_row;
  logic         emit_valid;
  logic [7:0]   emit_column;
  logic         holding;
  logic [127:0] operand;
  logic [63:0]  host_read_data;
  logic         pair_busy;
  logic         loop_busy;
  logic         return_valid;
  logic         return_unload;

  // req_in port register (edge 4)
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_drain <= 1'b0;
    end else begin
      request_valid <= req_in_valid;
      request_drain <= ctrl_drain;
    end
    request_op <= req_in_op;
    request_address <= req_in_addr;
    request_weight <= req_in_weight;
    request_data <= req_in_data;
  end

  // request decode
  always_comb begin
    accumulate = request_valid && (request_op == OP_ACCUMULATE);
    load = request_valid && (request_op == OP_LOAD);
    unload = request_valid && (request_op == OP_UNLOAD);
    load_memory = request_address[10:9];
  end

  // loads for the requester memories
  assign load_valid = load && ((load_memory == MEM_INDEX) || (load_memory == MEM_OUTGRAD));
  assign load_mem = load_memory;
  assign load_addr = request_address[8:0];
  assign load_data = request_data;

  // activation bank, read at edge 5
  sge_sram_256x64 u_activation (
    .clk(clk),
    .ce(accumulate || (load && (load_memory == MEM_ACTIVATION))),
    .we(load),
    .addr(request_address[7:0]),
    .wdata(request_data),
    .rdata(activation_row)
  );

  // Products w * g_s. A product has 16 significant bits, so its low byte is always zero and only the
  // top 24 bits go on to the pairing stage.
  for (genvar s = 0; s < 4; s++) begin : g_sample
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    sge_bf16_mul u_mul (
      .a(request_weight),
      .b(request_data[16*s +: 16]),
      .product(product)
    );

    assign product_bits[24*s +: 24] = product[31:8];
  end

  sge_acc_pair u_pair (
    .clk(clk),
    .rst(rst),
    .request_valid(accumulate),
    .request_column(request_address[7:0]),
    .request_drain(request_drain),
    .request_products(product_bits),
    .emit_valid(emit_valid),
    .emit_column(emit_column),
    .holding(holding),
    .operand(operand),
    .busy(pair_busy)
  );

  // An unload reads its half row and writes zero to it on the same edge, which returns the old word.
  sge_acc_loop u_loop (
    .clk(clk),
    .rst(rst),
    .emit_valid(emit_valid),
    .emit_column(emit_column),
    .holding(holding),
    .operand(operand),
    .host_read(unload),
    .host_write(unload || (load && (load_memory == MEM_ACCUMULATOR))),
    .host_address(request_address[8:0]),
    .host_data(unload ? 64'd0 : request_data),
    .host_read_data(host_read_data),
    .busy(loop_busy)
  );

  // gather_out port register (edge 6)
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      gather_out_valid <= 1'b0;
    end else begin
      return_valid <= accumulate || unload;
      gather_out_valid <= return_valid;
    end
    return_unload <= unload;
    gather_out_data <= return_unload ? host_read_data : activation_row;
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      status_acc_idle <= 1'b1;
    end else begin
      status_acc_idle <= !(accumulate || pair_busy || loop_busy);
    end
  end

  // Operation 3 does not exist. It does nothing here, and this flags it.
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    request_valid |-> request_op != 2'd3);

  // loads and unloads only while idle
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    load || unload |-> status_acc_idle && !pair_busy);

endmodule
