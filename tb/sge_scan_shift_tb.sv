`timescale 1ns/1ps
// Scan shift of a stitched netlist: a pattern goes into every chain and must
// come out of its own scan_out after exactly the traced length.
module sge_scan_shift_tb;
  import sge_scan_chains_pkg::*;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int PATTERN_BITS = 320;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;

  int longest;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int early_known [CHAINS];
  bit pattern [CHAINS][];

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  sge_scan_harness u_harness (
    .clk(clk),
    .scan_en(scan_en),
    .chain_in(chain_in),
    .chain_out(chain_out)
  );

  // Pseudo-random bits, a different sequence for each chain
  function automatic void make_pattern(input int chain, input int bits);
    logic [15:0] lfsr;
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
    pattern[chain] = new[bits];
    for (int index = 0; index < bits; index++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      pattern[chain][index] = lfsr[0];
    end
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      early_known[chain] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      make_pattern(chain, longest + PATTERN_BITS);

    // Bit k is driven before edge k and reaches scan_out after edge k + LENGTH - 1.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        chain_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = cycle - (LENGTH[chain] - 1);
        if (entered < 0) begin
          // Still the flops' unknown start state; a known bit here means a shorter path
          if (entered == -1 && !$isunknown(chain_out[chain]))
            early_known[chain]++;
        end else if (entered < PATTERN_BITS) begin
          compared[chain]++;
          if (chain_out[chain] !== (pattern[chain][entered] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("SCAN mismatch chain %0d bit %0d: out %b, expected %b", PORT[chain], entered,
                       chain_out[chain], pattern[chain][entered] ^ INVERTED[chain]);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (early_known[chain] != 0) begin
        mismatches[chain]++;
        $display("SCAN chain %0d was known one cycle before its length", PORT[chain]);
      end
      $display("SCAN chain %0d length %0d inverted %0d compared %0d mismatches %0d", PORT[chain],
               LENGTH[chain], INVERTED[chain], compared[chain], mismatches[chain]);
    end
    $display("SCAN done after %0d shift cycles", longest + PATTERN_BITS);
    $finish;
  end

endmodule
