`timescale 1ns/1ps
// Weight-gradient link: tready patterns, beat capture and stream rule checks
module sge_tb_wgrad
  import sge_model_pkg::*;
  import sge_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         wgrad_tvalid,
  output logic         wgrad_tready,
  input  logic [255:0] wgrad_tdata,
  input  logic [31:0]  wgrad_tkeep,
  input  logic         wgrad_tlast
);

  localparam int RESET_GRACE = 6;

  int ready_mode = READY_HIGH;
  int low_percent = 50;
  sge_random random = new(1);

  // captured beats
  wgrad_beat_t beats [$];
  longint beat_cycle [$];
  realtime beat_time [$];
  int nonzeros = 0;
  bit checking = 0;

  logic held_valid = 0;
  wgrad_beat_t held_beat;
  int reset_cycles = 0;

  initial begin
    wgrad_tready = 1'b1;
    held_beat = '0;
  end

  function automatic void clear();
    beats = {};
    beat_cycle = {};
    beat_time = {};
    nonzeros = 0;
  endfunction

  // The bench acts at falling edges, where the registered outputs are settled, so that no
  // sample or drive races the rising edge. What is seen here moves at the next rising edge.
  always @(negedge clk) begin
    wgrad_beat_t beat;

    case (ready_mode)
      READY_RANDOM: wgrad_tready = !random.chance(low_percent);
      READY_TOGGLE: wgrad_tready = !wgrad_tready;
      READY_LOW: wgrad_tready = 1'b0;
      default: wgrad_tready = 1'b1;
    endcase
    #0.001;

    beat.data = wgrad_tdata;
    beat.keep = wgrad_tkeep;
    beat.last = wgrad_tlast;
    if (!rst_n)
      reset_cycles = reset_cycles + 1;
    else
      reset_cycles = 0;

    if (checking) begin
      // quiet in reset
      if (!rst_n && reset_cycles >= RESET_GRACE && wgrad_tvalid !== 1'b0)
        fail("wgrad_tvalid high during core reset");
      if (rst_n && $isunknown({wgrad_tvalid, wgrad_tlast}))
        fail("wgrad_tvalid or wgrad_tlast unknown");

      // a raised beat stays until it moves
      if (rst_n && held_valid && (wgrad_tvalid !== 1'b1 || beat !== held_beat))
        fail($sformatf("wgrad beat changed or dropped before it moved (beat %0d)", beats.size()));

      if (wgrad_tvalid === 1'b1 && wgrad_tready) begin
        beats.push_back(beat);
        beat_cycle.push_back(cycle);
        beat_time.push_back($realtime);
        for (int slice = 0; slice < SLICES; slice++)
          if (wgrad_tkeep[4*slice +: 4] == 4'hF)
            nonzeros = nonzeros + 1;
      end
    end

    held_valid = rst_n && wgrad_tvalid === 1'b1 && !wgrad_tready;
    held_beat = beat;
  end

endmodule
