`timescale 1ns/1ps
// Bench utilities: failure log, random source, packet encoders and layer schedules
package sge_tb_pkg;

  import sge_model_pkg::*;

  // failure log
  int failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    if (failures == 0)
      first_failure = message;
    failures++;
    if (failures <= 25)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // router link commands
  localparam logic [3:0] CMD_LOAD = 4'd1;
  localparam logic [3:0] CMD_UNLOAD = 4'd2;

  localparam int MEM_INDEX = 0;
  localparam int MEM_ACTIVATION = 1;
  localparam int MEM_OUTGRAD = 2;
  localparam int MEM_ACCUMULATOR = 3;

  function automatic logic [127:0] command_header(input logic [3:0] command, input int slice, input int memory,
                                                   input int address, input int count);
    logic [127:0] header;
    header = '0;
    header[3:0] = command;
    header[6:4] = 3'(slice);
    header[8:7] = 2'(memory);
    header[17:9] = 9'(address);
    header[28:18] = 11'(count);
    return header;
  endfunction

  // tready patterns of the bench's sinks
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_LOW = 3;

  // requests to the ring master's server
  localparam int CALL_PACKET = 0;
  localparam int CALL_ACCESS = 1;
  localparam int CALL_STREAM = 2;

  // register ring
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_COLLECT = 2'd2;
  localparam logic [1:0] OP_NONE = 2'd3;

  localparam logic [1:0] RESP_NONE = 2'd0;
  localparam logic [1:0] RESP_DONE = 2'd1;
  localparam logic [1:0] RESP_BUSY = 2'd2;
  localparam logic [1:0] RESP_ERROR = 2'd3;

  localparam logic [16:0] HOP_PASSED = 17'h1FFFF;

  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_ENTRIES = 8'h02;
  localparam int REG_ROWS = 8'h03;
  localparam int REG_STATUS = 8'h04;
  localparam int REG_LAYER_CYCLES = 8'h05;
  localparam int REG_STALL_CYCLES = 8'h06;

  localparam logic [31:0] ID_VALUE = 32'h5347_4501;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_LINK_BUSY = 2;
  localparam int STATUS_CLOCKS_ON = 3;

  function automatic logic [31:0] ring_header(input logic [1:0] op, input logic [16:0] hop, input logic [1:0] resp,
                                              input logic [2:0] spare, input int register);
    return {op, hop, resp, spare, 8'(register)};
  endfunction

  function automatic string response_name(input logic [1:0] resp);
    case (resp)
      RESP_NONE: return "none";
      RESP_DONE: return "done";
      RESP_BUSY: return "busy";
      default: return "error";
    endcase
  endfunction

  // Deterministic source (splitmix64), so a seed gives the same run in every simulator.
  class sge_random;
    logic [63:0] state;

    function new(input int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    endfunction

    function logic [31:0] next();
      logic [63:0] mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      return mixed[31:0];
    endfunction

    function int below(input int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    // ordinary values, far from the range limits
    function logic [15:0] bf16_ordinary();
      return {next() % 2 == 1, 8'(range(112, 140)), 7'(next())};
    endfunction

    function logic [31:0] fp32_ordinary();
      return {next() % 2 == 1, 8'(range(100, 150)), 23'(next())};
    endfunction

    // Exponents gather at the ends of the range and 24 apart, so products and sums meet
    // the overflow and flush limits, rounding ties and cancellation.
    function logic [15:0] bf16_corner();
      int pick;
      int exponent_choices [16] = '{1, 2, 63, 64, 103, 104, 126, 127, 128, 129, 190, 191, 252, 253, 254, 151};
      logic [6:0] fraction;
      pick = below(100);
      fraction = chance(40) ? 7'd0 : 7'(next());
      if (pick < 4)
        return {next() % 2 == 1, 15'h0000};
      if (pick < 8)
        return {next() % 2 == 1, 8'h00, 7'(range(1, 127))};
      if (pick < 11)
        return {next() % 2 == 1, 8'hFF, 7'h00};
      if (pick < 13)
        return {next() % 2 == 1, 8'hFF, 7'(range(1, 127))};
      return {next() % 2 == 1, 8'(exponent_choices[below(16)]), fraction};
    endfunction

    function logic [31:0] fp32_corner();
      int pick;
      int exponent_choices [12] = '{1, 2, 24, 25, 103, 104, 126, 127, 128, 151, 253, 254};
      logic [22:0] fraction;
      pick = below(100);
      fraction = chance(30) ? 23'(next() & 32'h0000_0001) : 23'(next());
      if (pick < 4)
        return {next() % 2 == 1, 31'd0};
      if (pick < 8)
        return {next() % 2 == 1, 8'h00, 23'(range(1, 32'h7F_FFFF))};
      if (pick < 10)
        return {next() % 2 == 1, 8'hFF, 23'd0};
      if (pick < 11)
        return {next() % 2 == 1, 8'hFF, 23'(range(1, 32'h7F_FFFF))};
      return {next() % 2 == 1, 8'(exponent_choices[below(12)]), fraction};
    endfunction
  endclass

  // Builds index lists: a row layout for each slice, then one slot per slice in each group.
  class sge_layer_builder;
    sge_random random;
    bit forced_null [SLICES][MAX_ENTRIES];
    bit row_start [SLICES][MAX_ENTRIES];
    int column_base [SLICES];
    int column_count [SLICES];

    function new(input sge_random source);
      random = source;
      for (int owner = 0; owner < SLICES; owner++) begin
        column_base[owner] = 0;
        column_count[owner] = COLUMNS;
      end
    endfunction

    // columns used at each owner: a window that may wrap past 255
    function void set_windows(input int low_count, input int high_count);
      for (int owner = 0; owner < SLICES; owner++) begin
        column_base[owner] = random.below(COLUMNS);
        column_count[owner] = random.range(low_count, high_count);
      end
    endfunction

    function int window_column(input int owner);
      return (column_base[owner] + random.below(column_count[owner])) % COLUMNS;
    endfunction

    // Split the entries of one slice into exactly row_count rows (stored order).
    // A row of one entry is empty when empty_percent picks it.
    function void layout_rows(input int slice, input int entries, input int row_count, input int empty_percent);
      int length [$];
      int entry;
      length = {};
      for (int row = 0; row < row_count; row++)
        length.push_back(1);
      for (int extra = 0; extra < entries - row_count; extra++)
        length[random.below(row_count)]++;
      entry = 0;
      for (int row = 0; row < row_count; row++) begin
        for (int position = 0; position < length[row]; position++) begin
          row_start[slice][entry] = (position == 0);
          forced_null[slice][entry] = (length[row] == 1) && random.chance(empty_percent);
          entry++;
        end
      end
    endfunction

    function void layout_all(input int entries, input int row_count, input int empty_percent);
      for (int slice = 0; slice < SLICES; slice++)
        layout_rows(slice, entries, row_count, empty_percent);
    endfunction

    // one slot of one slice; a forced null keeps the row layout
    function void place(sge_layer_model layer, input int slice, input int slot, input int owner, input int column,
                         input logic [15:0] weight, input bit is_null);
      int entry;
      entry = layer.entries - 1 - slot;
      if (forced_null[slice][entry] || is_null)
        layer.index_list[slice][entry] = make_entry(16'(random.next()), random.below(SLICES), random.below(COLUMNS),
                                                    row_start[slice][entry], 1'b1);
      else
        layer.index_list[slice][entry] = make_entry(weight, owner, column, row_start[slice][entry], 1'b0);
    endfunction

    function void permutation(output int owner_of [SLICES]);
      int swap;
      int other;
      for (int slice = 0; slice < SLICES; slice++)
        owner_of[slice] = slice;
      for (int slice = SLICES - 1; slice > 0; slice--) begin
        other = random.below(slice + 1);
        swap = owner_of[slice];
        owner_of[slice] = owner_of[other];
        owner_of[other] = swap;
      end
    endfunction

    // A group where degree requesters meet at one owner and the rest stay apart.
    function void conflict_group(input int degree, output int owner_of [SLICES]);
      int order [SLICES];
      int target;
      int others [$];
      permutation(order);
      target = random.below(SLICES);
      others = {};
      for (int owner = 0; owner < SLICES; owner++)
        if (owner != target)
          others.push_back(owner);
      for (int position = 0; position < SLICES; position++) begin
        if (position < degree)
          owner_of[order[position]] = target;
        else
          owner_of[order[position]] = others[position - degree];
      end
    endfunction

    // weights, output-gradient rows, activations and starting accumulators
    function void fill_data(sge_layer_model layer, input bit corners);
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int entry = 0; entry < MAX_ENTRIES; entry++)
          if (!entry_null(layer.index_list[slice][entry]) && corners)
            layer.index_list[slice][entry][15:0] = random.bf16_corner();
        for (int row = 0; row < ROW_WORDS; row++)
          for (int sample = 0; sample < 4; sample++)
            layer.outgrad[slice][row][16*sample +: 16] = corners ? random.bf16_corner() : random.bf16_ordinary();
        for (int column = 0; column < COLUMNS; column++) begin
          for (int sample = 0; sample < 4; sample++) begin
            layer.activation[slice][column][16*sample +: 16] = corners ? random.bf16_corner() : random.bf16_ordinary();
            layer.accumulator[slice][column][sample] = corners ? random.fp32_corner() : random.fp32_ordinary();
          end
        end
      end
    endfunction
  endclass

endpackage
