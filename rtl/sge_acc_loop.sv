// Owner accumulate loop over the four accumulator macros.
// An operand reads its column's row as it leaves the pairing stage and registers it in the next cycle,
// taking instead a sum whose write lands too late to be read from the bank. It then adds in two stages
// (align, norm) and writes back from the sum register, which also feeds the align stage of an operand
// two cycles behind to the same column, so the loop is the two adder halves and one 2:1 mux.
module sge_acc_loop
  import sge_fp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         emit_valid,
  input  logic [7:0]   emit_column,
  input  logic         holding,
  input  logic [127:0] operand,
  input  logic         host_read,
  input  logic         host_write,
  input  logic [8:0]   host_address,
  input  logic [63:0]  host_data,
  output logic [63:0]  host_read_data,
  output logic         busy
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

  // Stages of an operand emitted in cycle e: fetch (e+1), align (e+2), norm (e+3), write (e+4).
  // Its read is sampled at the end of e, and the write of an operand d cycles ahead lands at the end
  // of e-d+4. So d >= 5 reads the bank, d = 4 takes the row just written, d = 3 the sum register at
  // fetch, and d = 2 the sum register at align. d = 1 never happens (see the pairing stage).
  logic         fetch_valid;
  logic         align_valid;
  logic         norm_valid;
  logic         write_valid;
  logic [7:0]   fetch_column;
  logic [7:0]   align_column;
  logic [7:0]   norm_column;
  logic [7:0]   write_column;
  logic         take_sum;
  logic         take_written;
  logic [3:0]   forward;
  logic [127:0] row;
  logic [127:0] accumulator;
  logic [127:0] sum;
  logic [127:0] written;
  logic [63:0]  read_data [4];
  logic [1:0]   host_macro;

  // stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      align_valid <= 1'b0;
      norm_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      fetch_valid <= emit_valid;
      align_valid <= fetch_valid;
      norm_valid <= align_valid;
      write_valid <= norm_valid;
    end
  end

  // Columns and forwarding selects, each compared one stage early. The align-stage select is
  // registered once a lane, to keep its fan-out off the loop.
  always_ff @(posedge clk) begin
    fetch_column <= emit_column;
    align_column <= fetch_column;
    norm_column <= align_column;
    write_column <= norm_column;
    take_sum <= norm_valid && (norm_column == emit_column);
    take_written <= write_valid && (write_column == emit_column);
    forward <= {4{norm_valid && (norm_column == fetch_column)}};
    host_macro <= {host_address[8], host_address[0]};
  end

  // Accumulator bank. An emission always takes the held product and a host access comes only while
  // nothing is held, so the registered holding flag selects the read address.
  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam logic UPPER = 1'(m / 2);
    localparam logic HALF = 1'(m % 2);

    logic read_enable;
    logic write_enable;
    logic host_select;

    always_comb begin
      host_select = (host_address[8] == UPPER) && (host_address[0] == HALF);
      read_enable = (emit_valid && (emit_column[7] == UPPER)) || (host_read && host_select);
      write_enable = (write_valid && (write_column[7] == UPPER)) || (host_write && host_select);
    end

    sge_regfile_128x64 u_bank (
      .clk(clk),
      .ren(read_enable),
      .raddr(holding ? emit_column[6:0] : host_address[7:1]),
      .rdata(read_data[m]),
      .wen(write_enable),
      .waddr(write_valid ? write_column[6:0] : host_address[7:1]),
      .wdata(write_valid ? sum[64*HALF +: 64] : host_data)
    );
  end

  assign row = fetch_column[7] ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};
  assign host_read_data = read_data[host_macro];

  // fetch register
  always_ff @(posedge clk) begin
    if (take_sum) begin
      accumulator <= sum;
    end else if (take_written) begin
      accumulator <= written;
    end else begin
      accumulator <= row;
    end
    written <= sum;
  end

  // adder lanes
  for (genvar s = 0; s < 4; s++) begin : g_sample
    fp32_aligned_t aligned;
    fp32_aligned_t aligned_q;
    logic [31:0]   normalized;
    logic [31:0]   lane_operand;

    assign lane_operand = forward[s] ? sum[32*s +: 32] : accumulator[32*s +: 32];

    sge_fp32_add_align u_align (
      .a(lane_operand),
      .b(operand[32*s +: 32]),
      .aligned(aligned)
    );

    always_ff @(posedge clk) begin
      aligned_q <= aligned;
    end

    sge_fp32_add_norm u_norm (
      .aligned(aligned_q),
      .sum(normalized)
    );

    always_ff @(posedge clk) begin
      sum[32*s +: 32] <= normalized;
    end
  end

  // The write in flight lands at this edge, so it does not hold status_acc_idle low.
  assign busy = fetch_valid || align_valid || norm_valid;

  // operands to one column at least two cycles apart
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    align_valid && norm_valid |-> align_column != norm_column);

  // host access only while the loop is empty

  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    host_read || host_write |-> !(holding || fetch_valid || align_valid || norm_valid || write_valid));

  // emissions take the held product
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    emit_valid |-> holding);

endmodule
