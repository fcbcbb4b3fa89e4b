`timescale 1ns/1ps
// Router link: command packets on router_rx, unload capture on router_tx
module sge_tb_router
  import sge_model_pkg::*;
  import sge_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  output logic         router_rx_tvalid,
  input  logic         router_rx_tready,
  output logic [127:0] router_rx_tdata,
  output logic         router_rx_tlast,
  input  logic         router_tx_tvalid,
  output logic         router_tx_tready,
  input  logic [127:0] router_tx_tdata,
  input  logic         router_tx_tlast
);

  localparam int RESET_GRACE = 6;

  int ready_mode = READY_HIGH;
  int low_percent = 50;
  int gap_percent = 0;
  sge_random random = new(2);

  // captured unload rows
  logic [127:0] rows [$];
  logic rows_last [$];
  longint row_cycle [$];
  bit checking = 0;

  // cycle of every accepted rx beat of the latest packet
  longint accepted_cycle [$];
  bit aborted = 0;

  // set to drive the next packet at once instead of at the next falling edge
  bit immediate = 0;

  logic held_valid = 0;
  logic [128:0] held_row;
  int reset_cycles = 0;

  initial begin
    router_rx_tvalid = 1'b0;
    router_rx_tdata = '0;
    router_rx_tlast = 1'b0;
    router_tx_tready = 1'b1;
    held_row = '0;
  end

  function automatic void clear();
    rows = {};
    rows_last = {};
    row_cycle = {};
  endfunction

  // Send one packet. A core reset ends it early, as a host would after losing the link.
  // A beat that sees tready high moves at the next rising edge. The driver then waits for the
  // falling edge after it, which also holds when the first beat goes out mid-cycle after a reset.
  task automatic send(input logic [127:0] beats [$]);
    accepted_cycle = {};
    aborted = 0;
    if (!immediate)
      @(negedge clk);
    immediate = 0;
    for (int index = 0; index < beats.size(); index++) begin
      while (gap_percent > 0 && random.chance(gap_percent)) begin
        router_rx_tvalid = 1'b0;
        @(posedge clk);
        @(negedge clk);
      end
      router_rx_tvalid = 1'b1;
      router_rx_tdata = beats[index];
      router_rx_tlast = (index == beats.size() - 1);
      forever begin
        #0.001;
        if (!rst_n) begin
          aborted = 1;
          router_rx_tvalid = 1'b0;
          router_rx_tlast = 1'b0;
          return;
        end
        if (router_rx_tready === 1'b1) begin
          accepted_cycle.push_back(cycle);
          @(posedge clk);
          @(negedge clk);
          break;
        end
        @(posedge clk);
        @(negedge clk);
      end
    end
    router_rx_tvalid = 1'b0;
    router_rx_tlast = 1'b0;
  endtask

  // Packets from the bench are sent here, one at a time.
  bit send_pending = 0;
  bit send_done = 0;
  logic [127:0] send_beats [$];

  initial begin
    forever begin
      wait (send_pending);
      send_pending = 0;
      send(send_beats);
      send_done = 1;
    end
  end

  always @(negedge clk) begin
    case (ready_mode)
      READY_RANDOM: router_tx_tready = !random.chance(low_percent);
      READY_TOGGLE: router_tx_tready = !router_tx_tready;
      READY_LOW: router_tx_tready = 1'b0;
      default: router_tx_tready = 1'b1;
    endcase
    #0.001;

    if (!rst_n)
      reset_cycles = reset_cycles + 1;
    else
      reset_cycles = 0;

    if (checking) begin
      // quiet in reset
      if (!rst_n && reset_cycles >= RESET_GRACE && router_rx_tready !== 1'b0)
        fail("router_rx_tready high during core reset");
      if (!rst_n && reset_cycles >= RESET_GRACE && router_tx_tvalid !== 1'b0)
        fail("router_tx_tvalid high during core reset");
      if (rst_n && $isunknown({router_rx_tready, router_tx_tvalid, router_tx_tlast}))
        fail("router link control output unknown");

      // a raised row stays until it moves
      if (rst_n && held_valid && (router_tx_tvalid !== 1'b1 || {router_tx_tlast, router_tx_tdata} !== held_row))
        fail($sformatf("router_tx row changed or dropped before it moved (row %0d)", rows.size()));

      if (router_tx_tvalid === 1'b1 && router_tx_tready) begin
        rows.push_back(router_tx_tdata);
        rows_last.push_back(router_tx_tlast);
        row_cycle.push_back(cycle);
      end
    end

    held_valid = rst_n && router_tx_tvalid === 1'b1 && !router_tx_tready;
    held_row = {router_tx_tlast, router_tx_tdata};
  end

endmodule
