// Router link unload unit: reads accumulator rows as half-row pairs and queues them for router_tx.
// A row's two unload requests (half 0, then half 1) go out only after a queue entry
// has been reserved for it, so the returns, which come back in order at a fixed
// latency, always find room even while router_tx is held off.
module sge_unload_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [7:0]   start_column,
  input  logic [10:0]  start_count,
  input  logic         clocks_ready,
  output logic         request_valid,
  output logic [8:0]   request_address,
  input  logic         unload_valid,
  input  logic [63:0]  unload_data,
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [127:0] tx_tdata,
  output logic         tx_tlast,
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

  // Three queue entries and the output register hold the rows in flight. A row
  // takes ten cycles from its first request to its credit coming back, so four rows
  // give one row every two and a half cycles while router_tx is ready.
  localparam int QUEUE_DEPTH = 3;
  localparam int ROWS_HELD = QUEUE_DEPTH + 1;

  logic [7:0]  column;
  logic [10:0] rows_to_issue;
  logic [10:0] rows_to_return;
  logic        issue_half;
  logic        return_half;
  logic [2:0]  reserved;
  logic [1:0]  queued;
  logic        tx_full;

  logic [QUEUE_DEPTH-1:0] write_select;
  logic [QUEUE_DEPTH-1:0] read_select;
  logic [127:0]           queue_data [QUEUE_DEPTH];
  logic                   queue_last [QUEUE_DEPTH];

  logic         issue_row;
  logic         row_complete;
  logic         tx_load;
  logic         tx_clk;
  logic         request_clk;
  logic         return_clk;
  logic         pop;
  logic [127:0] head_data;
  logic         head_last;

  // request issue
  assign issue_row = !issue_half && (rows_to_issue != 11'd0) && (reserved != 3'(ROWS_HELD)) && clocks_ready;
  assign request_valid = issue_row || issue_half;
  assign request_address = {column, issue_half};

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_half <= 1'b0;
    end else begin
      issue_half <= issue_row;
    end
  end

  // Column and rows left to request
  // The gated registers keep their own load conditions, so an edge that a
  // gate passes for reset or scan shift does no more than the free-running
  // clock did.
  sge_clock_gate u_request_gate (
    .clk(clk),
    .enable(start || issue_half || rst),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (start) begin
      column <= start_column;
    end else if (issue_half) begin
      column <= column + 8'd1;
    end
  end

  always_ff @(posedge request_clk) begin
    if (rst) begin
      rows_to_issue <= 11'd0;
    end else if (start) begin
      rows_to_issue <= start_count;
    end else if (issue_half) begin
      rows_to_issue <= rows_to_issue - 11'd1;
    end
  end

  // return assembly
  assign row_complete = unload_valid && return_half;

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (unload_valid && write_select[k] && return_half) begin
        queue_last[k] <= (rows_to_return == 11'd1);
      end
    end
  end

  // Queue entries
  // Each half of an entry has its own clock gate, so that the 384 queue
  // registers take no clock edge between unloads.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        low_enable;
    logic        high_enable;
    logic        low_clk;
    logic        high_clk;
    logic [63:0] low_half;
    logic [63:0] high_half;

    assign low_enable = (unload_valid && write_select[entry] && !return_half) || rst;
    assign high_enable = (unload_valid && write_select[entry] && return_half) || rst;

    sge_clock_gate u_low_gate (
      .clk(clk),
      .enable(low_enable),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    sge_clock_gate u_high_gate (
      .clk(clk),
      .enable(high_enable),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_half <= unload_data;
    end

    always_ff @(posedge high_clk) begin
      high_half <= unload_data;
    end

    assign queue_data[entry] = {high_half, low_half};
  end

  // head of the queue
  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (read_select[k]) begin
        head_data = head_data | queue_data[k];
        head_last = head_last | queue_last[k];
      end
    end
  end

  // router_tx output register
  assign tx_tvalid = !rst && tx_full;
  assign pop = tx_tvalid && tx_tready;
  assign tx_load = (queued != 2'd0) && (!tx_full || tx_tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_tlast <= 1'b0;
    end else if (tx_load) begin
      tx_tlast <= head_last;
    end
  end

  sge_clock_gate u_tx_gate (
    .clk(clk),
    .enable(tx_load || rst),
    .test_enable(scan_en),
    .gated_clk(tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_tdata <= head_data;
  end

  // queue and reservation state
  always_ff @(posedge clk) begin
    if (rst) begin
      return_half <= 1'b0;
      write_select <= QUEUE_DEPTH'(1);
      read_select <= QUEUE_DEPTH'(1);
      queued <= 2'd0;
      tx_full <= 1'b0;
      reserved <= 3'd0;
    end else begin
      if (unload_valid) begin
        return_half <= !return_half;
      end
      if (row_complete) begin
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      end
      if (tx_load) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      queued <= queued + 2'(row_complete) - 2'(tx_load);
      if (tx_load) begin
        tx_full <= 1'b1;
      end else if (tx_tready) begin
        tx_full <= 1'b0;
      end
      reserved <= reserved + 3'(issue_row) - 3'(pop);
    end
  end

  // Rows left to return
  sge_clock_gate u_return_gate (
    .clk(clk),
    .enable(start || row_complete || rst),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (rst) begin
      rows_to_return <= 11'd0;
    end else if (start) begin
      rows_to_return <= start_count;
    end else if (row_complete) begin
      rows_to_return <= rows_to_return - 11'd1;
    end
  end

  assign done = (pop && tx_tlast) || ((rows_to_return == 11'd0) && (queued == 2'd0) && !tx_full);

  // reservation rules
  reservation_in_range: assert property (
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    reserved <= 3'(ROWS_HELD)
  );

  return_expected: assert property (
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    unload_valid |-> rows_to_return != 11'd0
  );

  queue_never_overfills: assert property (
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    row_complete |-> (queued != 2'(QUEUE_DEPTH)) || tx_load
  );

  rows_held_are_reserved: assert property (
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    3'(queued) + 3'(tx_full) <= reserved
  );

endmodule
