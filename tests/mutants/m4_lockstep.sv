// Two index-list replays on the same control registers with independent memories and loads
module m4_lockstep (
  input  logic clk,
  output logic holds,
  output logic environment
);

  // Free inputs: left undriven here and made free in every cycle by the scripts
  logic        rst;
  logic        start;
  logic        issue;
  logic [10:0] entries;
  logic [6:0]  rows;
  logic        load_valid [2];
  logic [1:0]  load_mem [2];
  logic [8:0]  load_addr [2];
  logic [63:0] load_data [2];

  logic        req_out_valid [2];
  logic [2:0]  req_out_owner [2];
  logic [7:0]  req_out_column [2];
  logic [15:0] req_out_weight [2];
  logic [63:0] req_out_grad [2];
  logic        slot_valid [2];
  logic        slot_null [2];
  logic [63:0] slot_row [2];
  logic        status_ready [2];

  for (genvar s = 0; s < 2; s++) begin : g_slice
    sge_replay u_replay (
      .clk(clk),
      .rst(rst),
      .start(start),
      .issue(issue),
      .entries(entries),
      .rows(rows),
      .load_valid(load_valid[s]),
      .load_mem(load_mem[s]),
      .load_addr(load_addr[s]),
      .load_data(load_data[s]),
      .req_out_valid(req_out_valid[s]),
      .req_out_owner(req_out_owner[s]),
      .req_out_column(req_out_column[s]),
      .req_out_weight(req_out_weight[s]),
      .req_out_grad(req_out_grad[s]),
      .slot_valid(slot_valid[s]),
      .slot_null(slot_null[s]),
      .slot_row(slot_row[s]),
      .status_ready(status_ready[s])
    );
  end

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Issue only into a primed replay with entries left, never with start. The layer control
  // keeps this, and the replay states it as its own assertion.
  assign environment = (!first_cycle || rst)
                    && (!issue || (g_slice[0].u_replay.primed && !g_slice[0].u_replay.layer_done && !start));

  // control state in lockstep, and the row queues too until the first issue
  logic same_control;
  logic same_queue;

  assign same_control = (g_slice[0].u_replay.entry_pointer == g_slice[1].u_replay.entry_pointer)
                     && (g_slice[0].u_replay.read_valid == g_slice[1].u_replay.read_valid)
                     && (g_slice[0].u_replay.primed == g_slice[1].u_replay.primed);
  assign same_queue = (g_slice[0].u_replay.u_row_queue.count == g_slice[1].u_replay.u_row_queue.count)
                   && (g_slice[0].u_replay.u_row_queue.fetch_pending == g_slice[1].u_replay.u_row_queue.fetch_pending);

`ifdef CONTROL
  // the queues themselves are not in lockstep once entries move them on
  assign holds = first_cycle || (same_control && same_queue);
`else
  assign holds = first_cycle
              || ((status_ready[0] == status_ready[1]) && same_control
                  && (g_slice[0].u_replay.primed || same_queue)
                  && (!g_slice[0].u_replay.read_valid || g_slice[0].u_replay.primed
                      || (g_slice[0].u_replay.u_row_queue.count == 2'd0)));
`endif

endmodule
