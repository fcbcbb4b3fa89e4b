// Router link load unit: turns each data beat into two word writes.
// Word 0 of a beat is written in the cycle that the beat is taken and word 1 from a
// holding register in the next, so a beat can only be taken every second cycle. The
// address wraps within the addressed memory, words past COUNT are dropped, and the
// unit reports done once tlast has been taken and the last write has had time to land.
module sge_load_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   start_memory,
  input  logic [8:0]   start_address,
  input  logic [10:0]  start_count,
  input  logic         clocks_ready,
  output logic         beat_ready,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         write_valid,
  output logic [10:0]  write_address,
  output logic [63:0]  write_data,
  output logic         done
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

  // write reaches the slice memory this many cycles after load_valid
  localparam int LANDING_CYCLES = 4;

  logic [1:0]  memory;
  logic [8:0]  word_address;
  logic [10:0] remaining;
  logic        high_pending;
  logic [63:0] high_word;
  logic        last_taken;
  logic [2:0]  landing;

  logic       beat_taken;
  logic       high_clk;
  logic       word_clk;
  logic [8:0] address_mask;
  logic [8:0] start_mask;
  logic [8:0] next_address;

  always_comb begin
    case (memory)
      MEM_ACTIVATION: address_mask = 9'h0FF;
      MEM_OUTGRAD: address_mask = 9'h07F;
      default: address_mask = 9'h1FF;
    endcase
  end

  always_comb begin
    case (start_memory)
      MEM_ACTIVATION: start_mask = 9'h0FF;
      MEM_OUTGRAD: start_mask = 9'h07F;
      default: start_mask = 9'h1FF;
    endcase
  end

  assign beat_ready = clocks_ready && !high_pending && !last_taken;
  assign beat_taken = beat_valid && beat_ready;

  // word writes
  assign write_valid = (beat_taken || high_pending) && (remaining != 11'd0);
  assign write_address = {memory, word_address};
  assign write_data = high_pending ? high_word : beat_data[63:0];
  assign next_address = (word_address + 9'd1) & address_mask;

  always_ff @(posedge clk) begin
    if (start) begin
      memory <= start_memory;
    end
  end

  // Word address and count
  // Both keep their own load conditions, so an edge that the gate passes for
  // reset or scan shift does no more than the free-running clock did.
  sge_clock_gate u_word_gate (
    .clk(clk),
    .enable(start || write_valid || rst),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (start) begin
      word_address <= start_address & start_mask;
    end else if (write_valid) begin
      word_address <= next_address;
    end
  end

  always_ff @(posedge word_clk) begin
    if (rst) begin
      remaining <= 11'd0;
    end else if (start) begin
      remaining <= start_count;
    end else if (write_valid) begin
      remaining <= remaining - 11'd1;
    end
  end

  // The holding register is clocked only by the edges that take a beat.
  sge_clock_gate u_high_gate (
    .clk(clk),
    .enable(beat_taken || rst),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_word <= beat_data[127:64];
  end

  // beat sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      high_pending <= 1'b0;
      last_taken <= 1'b0;
      landing <= 3'd0;
    end else begin
      if (start) begin
        last_taken <= 1'b0;
      end else if (beat_taken && beat_last) begin
        last_taken <= 1'b1;
      end

      high_pending <= beat_taken && (remaining > 11'd1);

      if (write_valid) begin
        landing <= 3'(LANDING_CYCLES);
      end else if (landing != 3'd0) begin
        landing <= landing - 3'd1;
      end
    end
  end

  assign done = last_taken && !high_pending && (landing == 3'd0);

  two_writes_per_beat: assert property (
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    high_pending |-> !beat_taken
  );

endmodule
