// Weight-gradient link: landing queues and the beat assembler.
// Each slice's gradients land in a queue of their own. A beat is built once
// every queue holds an entry and the output register is free or moving, and
// each entry taken returns one credit to its slice. The layer's ENTRIES-th
// beat carries tlast.
module sge_wgrad_link
  import sge_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [SGE_SLICES-1:0]         grad_valid,
  input  logic [SGE_SLICES-1:0]         grad_null,
  input  logic [SGE_SLICES-1:0][31:0]   grad_data,
  output logic [SGE_SLICES-1:0]         grad_credit,
  input  logic                          layer_start,
  input  logic [10:0]                   entries,
  output logic                          wgrad_tvalid,
  input  logic                          wgrad_tready,
  output logic [32*SGE_SLICES-1:0]      wgrad_tdata,
  output logic [4*SGE_SLICES-1:0]       wgrad_tkeep,
  output logic                          wgrad_tlast,
  output logic                          beat_sent,
  output logic                          last_beat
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

  logic [SGE_SLICES-1:0]       queue_ready;
  logic [SGE_SLICES-1:0]       head_null;
  logic [SGE_SLICES-1:0][31:0] head_data;
  logic                        take;
  logic [10:0]                 beat_count;

  assign take = (&queue_ready) && (!wgrad_tvalid || wgrad_tready);

  // Landing queues
  for (genvar slice = 0; slice < SGE_SLICES; slice++) begin : g_queue
    sge_top_grad_queue u_queue (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .grad_valid(grad_valid[slice]),
      .grad_null(grad_null[slice]),
      .grad_data(grad_data[slice]),
      .pop(take),
      .ready(queue_ready[slice]),
      .head_null(head_null[slice]),
      .head_data(head_data[slice]),
      .grad_credit(grad_credit[slice])
    );
  end

  // Beat count within the layer
  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      beat_count <= '0;
    end else if (take) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      wgrad_tvalid <= 1'b0;
    end else if (take) begin
      wgrad_tvalid <= 1'b1;
    end else if (wgrad_tready) begin
      wgrad_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wgrad_tkeep <= '0;
      wgrad_tlast <= 1'b0;
    end else if (take) begin
      for (int slice = 0; slice < SGE_SLICES; slice++) begin
        wgrad_tkeep[4*slice +: 4] <= head_null[slice] ? 4'b0000 : 4'b1111;
      end
      wgrad_tlast <= (beat_count == entries - 1'b1);
    end
    if (take) begin
      for (int slice = 0; slice < SGE_SLICES; slice++) begin
        wgrad_tdata[32*slice +: 32] <= head_null[slice] ? 32'd0 : head_data[slice];
      end
    end
  end

  assign beat_sent = wgrad_tvalid && wgrad_tready;
  assign last_beat = beat_sent && wgrad_tlast;

  // No beat beyond the layer
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) take |-> (beat_count < entries));

endmodule
