// Index-list replay: reads one entry a cycle from ENTRIES-1 down to 0 and issues it on req_out.
// ctrl_issue_en's port register drives the read of the next entry, the macro samples it on
// the following edge, and req_out captures the entry one edge later, with the current row
// from the row queue. status_ready rises once the row queue is full and falls after the
// last entry has been read.
module sge_replay (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        issue,
  input  logic [10:0] entries,
  input  logic [6:0]  rows,
  input  logic        load_valid,
  input  logic [1:0]  load_mem,
  input  logic [8:0]  load_addr,
  input  logic [63:0] load_data,
  output logic        req_out_valid,
  output logic [2:0]  req_out_owner,
  output logic [7:0]  req_out_column,
  output logic [15:0] req_out_weight,
  output logic [63:0] req_out_grad,
  output logic        slot_valid,
  output logic        slot_null,
  output logic [63:0] slot_row,
  output logic        status_ready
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

  logic [10:0] entry_pointer;
  logic        layer_done;
  logic        last_issue;
  logic        index_load;
  logic        outgrad_load;
  logic [63:0] index_word [2];
  logic        read_valid;
  logic        read_half;
  logic        read_macro;
  // Bits 31:29 of each entry are reserved.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] word;
  // verilator lint_on UNUSEDSIGNAL
  logic [28:0] entry;
  logic        entry_row_first;
  logic        entry_null;
  logic [63:0] row_head;
  logic        queue_full;
  logic        primed;

  // entry pointer
  // Bit 10 sets when the pointer passes entry 0, which ends the layer's reads.
  assign layer_done = entry_pointer[10];
  assign last_issue = issue && entry_pointer[9:0] == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_pointer <= '1;
    end else if (start) begin
      entry_pointer <= entries - 11'd1;
    end else if (issue) begin
      entry_pointer <= entry_pointer - 11'd1;
    end
  end

  // index list
  assign index_load = load_valid && load_mem == MEM_INDEX;
  assign outgrad_load = load_valid && load_mem == MEM_OUTGRAD;

  for (genvar m = 0; m < 2; m++) begin : g_index
    sge_sram_256x64 u_index (
      .clk(clk),
      .ce(index_load ? load_addr[8] == 1'(m) : issue && entry_pointer[9] == 1'(m)),
      .we(index_load),
      .addr(index_load ? load_addr[7:0] : entry_pointer[8:1]),
      .wdata(load_data),
      .rdata(index_word[m])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= entry_pointer[0];
    read_macro <= entry_pointer[9];
  end

  // entry fields
  assign word = index_word[read_macro];
  assign entry = read_half ? word[60:32] : word[28:0];
  assign entry_row_first = entry[27];
  assign entry_null = entry[28];

  sge_row_queue u_row_queue (
    .clk(clk),
    .rst(rst),
    .start(start),
    .rows(rows),
    .fetch_enable(!layer_done),
    .load_valid(outgrad_load),
    .load_row(load_addr[6:0]),
    .load_data(load_data),
    .advance(read_valid && entry_row_first),
    .head(row_head),
    .full(queue_full)
  );

  // The outstanding queue takes the slot on the same edge as req_out, so that the port
  // registers drive only their pins.
  assign slot_valid = read_valid;
  assign slot_null = entry_null;
  assign slot_row = row_head;

  // req_out port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      req_out_valid <= 1'b0;
    end else begin
      req_out_valid <= read_valid && !entry_null;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      req_out_weight <= entry[15:0];
      req_out_owner <= entry[18:16];
      req_out_column <= entry[26:19];
      req_out_grad <= row_head;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      primed <= 1'b0;
      status_ready <= 1'b0;
    end else begin
      primed <= !start && (primed || queue_full);
      status_ready <= !start && !layer_done && !last_issue && (primed || queue_full);
    end
  end

  // round trip: the entry read at edge 0 is on req_out at edge 1, from either half
  for (genvar m = 0; m < 2; m++) begin : g_round_trip
    for (genvar h = 0; h < 2; h++) begin : g_half
      entry_on_req_out: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
        read_valid && read_macro == 1'(m) && read_half == 1'(h)
        |=> req_out_valid == !$past(index_word[m][32*h+28])
            && req_out_weight == $past(index_word[m][32*h+:16])
            && req_out_owner == $past(index_word[m][32*h+16+:3])
            && req_out_column == $past(index_word[m][32*h+19+:8]));
    end
  end

  read_follows_issue: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) issue |=> read_valid);
  issue_while_ready: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) issue |-> primed && !layer_done);
  load_between_layers: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) load_valid |-> layer_done);

endmodule
