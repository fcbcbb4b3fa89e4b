`timescale 1ns/1ps
// Self-checking top-level testbench of sge_top
module sge_tb;

  import sge_model_pkg::*;
  import sge_tb_pkg::*;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.952;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 0.0;
  real reset_ns = 40.936;
  real watchdog_ns = 60000.0;

  // clocks, resets and the cycle count
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;

  // ports
  logic         router_rx_tvalid;
  logic         router_rx_tready;
  logic [127:0] router_rx_tdata;
  logic         router_rx_tlast;
  logic         router_tx_tvalid;
  logic         router_tx_tready;
  logic [127:0] router_tx_tdata;
  logic         router_tx_tlast;
  logic         wgrad_tvalid;
  logic         wgrad_tready;
  logic [255:0] wgrad_tdata;
  logic [31:0]  wgrad_tkeep;
  logic         wgrad_tlast;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [67:0]  scan_in = '0;
  logic [67:0]  scan_out;

  sge_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .router_rx_tvalid(router_rx_tvalid),
    .router_rx_tready(router_rx_tready),
    .router_rx_tdata(router_rx_tdata),
    .router_rx_tlast(router_rx_tlast),
    .router_tx_tvalid(router_tx_tvalid),
    .router_tx_tready(router_tx_tready),
    .router_tx_tdata(router_tx_tdata),
    .router_tx_tlast(router_tx_tlast),
    .wgrad_tvalid(wgrad_tvalid),
    .wgrad_tready(wgrad_tready),
    .wgrad_tdata(wgrad_tdata),
    .wgrad_tkeep(wgrad_tkeep),
    .wgrad_tlast(wgrad_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sge_tb_router u_router (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .router_rx_tvalid(router_rx_tvalid),
    .router_rx_tready(router_rx_tready),
    .router_rx_tdata(router_rx_tdata),
    .router_rx_tlast(router_rx_tlast),
    .router_tx_tvalid(router_tx_tvalid),
    .router_tx_tready(router_tx_tready),
    .router_tx_tdata(router_tx_tdata),
    .router_tx_tlast(router_tx_tlast)
  );

  sge_tb_wgrad u_wgrad (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .wgrad_tvalid(wgrad_tvalid),
    .wgrad_tready(wgrad_tready),
    .wgrad_tdata(wgrad_tdata),
    .wgrad_tkeep(wgrad_tkeep),
    .wgrad_tlast(wgrad_tlast)
  );

  sge_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  always @(posedge clk)
    cycle <= cycle + 1;

  sge_random random;
  bit started = 0;

  // ---------------------------------------------------------------------------
  // run end

  task automatic finish_run(input string reason);
    if (failures == 0 && reason == "") begin
      $display("BENCH PASS");
    end else begin
      if (reason != "")
        fail(reason);
      $display("BENCH FAIL %s (%0d errors)", first_failure, failures);
    end
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_beat_count(input int count);
    while (u_wgrad.beats.size() < count)
      @(posedge clk);
  endtask

  task automatic wait_row_count(input int count);
    while (u_router.rows.size() < count)
      @(posedge clk);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  // ---------------------------------------------------------------------------
  // resets

  // Pin changes land a quarter period after a clk edge, away from both clocks' edges.
  task automatic core_reset(input real length_ns);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real length_ns);
    @(posedge clk);
    #(period_ns / 4.0);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(input real length_ns);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // register ring access

  // calls to the ring master and the router driver
  task automatic ring_packet(input logic [1:0] op, input logic [16:0] hop, input int register, input logic [31:0] data,
                             output logic [1:0] answer, output logic [31:0] data_out, output bit was_dropped);
    u_ring.call_kind = CALL_PACKET;
    u_ring.call_op = op;
    u_ring.call_hop = hop;
    u_ring.call_register = register;
    u_ring.call_data = data;
    u_ring.call_done = 0;
    u_ring.call_pending = 1;
    wait (u_ring.call_done);
    answer = u_ring.result_answer;
    data_out = u_ring.result_data;
    was_dropped = u_ring.result_dropped;
  endtask

  task automatic ring_stream(input logic [32:0] beats_in [$], output logic [32:0] beats_out [$]);
    u_ring.call_kind = CALL_STREAM;
    u_ring.call_beats = beats_in;
    u_ring.call_done = 0;
    u_ring.call_pending = 1;
    wait (u_ring.call_done);
    beats_out = u_ring.result_beats;
  endtask

  task automatic reg_access(input logic [1:0] op, input int register, input logic [31:0] data,
                            output logic [31:0] value);
    u_ring.call_kind = CALL_ACCESS;
    u_ring.call_op = op;
    u_ring.call_register = register;
    u_ring.call_data = data;
    u_ring.call_done = 0;
    u_ring.call_pending = 1;
    wait (u_ring.call_done);
    value = u_ring.result_data;
  endtask

  task automatic router_send(input logic [127:0] beats [$]);
    u_router.send_beats = beats;
    u_router.send_done = 0;
    u_router.send_pending = 1;
    wait (u_router.send_done);
  endtask

  task automatic reg_read(input int register, output logic [31:0] value);
    reg_access(OP_READ, register, 32'hFFFF_FFFF, value);
  endtask

  // A read that returns after a write shows that the write has been performed.
  task automatic reg_write(input int register, input logic [31:0] value);
    logic [31:0] identity;
    reg_access(OP_WRITE, register, value, identity);
    reg_read(REG_ID, identity);
    if (identity !== ID_VALUE)
      fail($sformatf("ID read %08h", identity));
  endtask

  task automatic expect_register(input int register, input logic [31:0] expected, input string where);
    logic [31:0] value;
    reg_read(register, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h read %08h, expected %08h", where, register, value, expected));
  endtask

  task automatic wait_link_idle(input string where);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (status[STATUS_LINK_BUSY] && tries < 200);
    if (status[STATUS_LINK_BUSY])
      fail($sformatf("%s: LINK_BUSY stays set", where));
  endtask

  // ---------------------------------------------------------------------------
  // router link

  // In a queue literal a nested {upper, lower} would be flattened into two beats.
  function automatic logic [127:0] data_beat(input logic [63:0] upper, input logic [63:0] lower);
    return {upper, lower};
  endfunction

  task automatic load_words(input int slice, input int memory, input int address, input logic [63:0] words [$]);
    logic [127:0] beats [$];
    logic [63:0] upper;
    beats = {};
    beats.push_back(command_header(CMD_LOAD, slice, memory, address, words.size()));
    for (int index = 0; index < words.size(); index += 2) begin
      upper = (index + 1 < words.size()) ? words[index + 1] : {random.next(), random.next()};
      beats.push_back({upper, words[index]});
    end
    router_send(beats);
  endtask

  task automatic load_layer(sge_layer_model layer, sge_layer_builder builder, input bit every_row);
    logic [63:0] words [$];
    int base;
    for (int slice = 0; slice < SLICES; slice++) begin
      words = {};
      for (int address = 0; address < (layer.entries + 1) / 2; address++)
        words.push_back(layer.index_word(slice, address));
      load_words(slice, MEM_INDEX, 0, words);

      words = {};
      base = builder.column_base[slice];
      for (int offset = 0; offset < builder.column_count[slice]; offset++)
        words.push_back(layer.activation[slice][(base + offset) % COLUMNS]);
      load_words(slice, MEM_ACTIVATION, base, words);

      words = {};
      for (int row = 0; row < (every_row ? ROW_WORDS : layer.rows); row++)
        words.push_back(layer.outgrad[slice][row]);
      load_words(slice, MEM_OUTGRAD, 0, words);

      words = {};
      for (int offset = 0; offset < 2 * builder.column_count[slice]; offset++)
        words.push_back(layer.accumulator_word(slice, (2 * base + offset) % (2 * COLUMNS)));
      load_words(slice, MEM_ACCUMULATOR, 2 * base, words);
    end
  endtask

  task automatic wait_rows(input int count, input int limit, input string where);
    int waited;
    waited = 0;
    while (u_router.rows.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_router.rows.size() < count)
      fail($sformatf("%s: %0d of %0d unload rows arrived", where, u_router.rows.size(), count));
  endtask

  // Compare unloaded rows, in order, against the model, then clear them in the model.
  function automatic void check_rows(sge_layer_model layer, input int first, input int slice, input int column,
                                     input int count, input bit last_at_end, input string where);
    logic [127:0] expected;
    int shown;
    shown = 0;
    for (int offset = 0; offset < count; offset++) begin
      if (first + offset >= u_router.rows.size())
        break;
      expected = layer.accumulator_row(slice, (column + offset) % COLUMNS);
      if (u_router.rows[first + offset] !== expected) begin
        if (shown < 4)
          fail($sformatf("%s: slice %0d column %0d unloaded %032h, expected %032h", where, slice,
                         (column + offset) % COLUMNS, u_router.rows[first + offset], expected));
        else
          failures++;
        shown++;
      end
      if (u_router.rows_last[first + offset] !== (last_at_end && offset == count - 1))
        fail($sformatf("%s: router_tx_tlast wrong on row %0d of %0d", where, offset, count));
      layer.clear_row(slice, (column + offset) % COLUMNS);
    end
  endfunction

  task automatic unload_check(sge_layer_model layer, input int slice, input int column, input int count,
                              input string where);
    logic [127:0] beats [$];
    u_router.clear();
    beats = {};
    beats.push_back(command_header(CMD_UNLOAD, slice, 0, column, count));
    router_send(beats);
    wait_rows(count, 40 * count + 200, where);
    wait_cycles(8);
    if (u_router.rows.size() != count)
      fail($sformatf("%s: %0d unload rows for a count of %0d", where, u_router.rows.size(), count));
    check_rows(layer, 0, slice, column, count, 1'b1, where);
  endtask

  task automatic unload_windows(sge_layer_model layer, sge_layer_builder builder, input string where);
    for (int slice = 0; slice < SLICES; slice++)
      unload_check(layer, slice, builder.column_base[slice], builder.column_count[slice],
                   $sformatf("%s unload slice %0d", where, slice));
  endtask

  // ---------------------------------------------------------------------------
  // layers

  task automatic start_layer(input int entries, input int rows);
    reg_write(REG_ENTRIES, entries);
    reg_write(REG_ROWS, rows);
    u_wgrad.clear();
    reg_write(REG_CONTROL, 32'h1);
  endtask

  task automatic wait_beats(input int count, input int limit, input string where);
    int waited;
    waited = 0;
    while (u_wgrad.beats.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_wgrad.beats.size() < count)
      fail($sformatf("%s: %0d of %0d wgrad beats arrived", where, u_wgrad.beats.size(), count));
  endtask

  task automatic wait_done(input string where);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (!status[STATUS_DONE] && tries < 100);
    if (!status[STATUS_DONE] || status[STATUS_RUNNING])
      fail($sformatf("%s: STATUS %08h after the last beat", where, status));
  endtask

  function automatic void compare_beats(sge_layer_model layer, input string where);
    int shown;
    wgrad_beat_t expected;
    wgrad_beat_t seen;
    shown = 0;
    if (u_wgrad.beats.size() != layer.beats.size())
      fail($sformatf("%s: %0d wgrad beats, expected %0d", where, u_wgrad.beats.size(), layer.beats.size()));
    for (int slot = 0; slot < layer.beats.size() && slot < u_wgrad.beats.size(); slot++) begin
      expected = layer.beats[slot];
      seen = u_wgrad.beats[slot];
      if (seen !== expected) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          if (seen.data[32*slice +: 32] !== expected.data[32*slice +: 32] ||
              seen.keep[4*slice +: 4] !== expected.keep[4*slice +: 4]) begin
            if (shown < 6)
              fail($sformatf("%s: slot %0d slice %0d gradient %08h keep %h, expected %08h keep %h", where, slot,
                             slice, seen.data[32*slice +: 32], seen.keep[4*slice +: 4],
                             expected.data[32*slice +: 32], expected.keep[4*slice +: 4]));
            else
              failures++;
            shown++;
          end
        end
        if (seen.last !== expected.last)
          fail($sformatf("%s: slot %0d wgrad_tlast %b, expected %b", where, slot, seen.last, expected.last));
      end
    end
  endfunction

  // Start a layer, take every beat, and check beats and counters; accumulators are left to the caller.
  task automatic run_layer(sge_layer_model layer, input string where);
    longint sent_cycle;
    logic [31:0] layer_cycles;
    logic [31:0] stall_cycles;
    longint span;
    wait_link_idle(where);
    layer.run();
    reg_write(REG_ENTRIES, layer.entries);
    reg_write(REG_ROWS, layer.rows);
    u_wgrad.clear();
    sent_cycle = cycle;
    reg_write(REG_CONTROL, 32'h1);
    wait_beats(layer.entries, 60 * layer.entries + 4000, where);
    wait_done(where);
    wait_cycles(10);
    compare_beats(layer, where);
    if (u_wgrad.beats.size() == 0)
      return;

    // counters
    reg_read(REG_LAYER_CYCLES, layer_cycles);
    reg_read(REG_STALL_CYCLES, stall_cycles);
    span = u_wgrad.beat_cycle[u_wgrad.beat_cycle.size() - 1] - u_wgrad.beat_cycle[0];
    if (longint'(layer_cycles) < span || longint'(layer_cycles) > u_wgrad.beat_cycle[u_wgrad.beat_cycle.size() - 1] - sent_cycle)
      fail($sformatf("%s: LAYER_CYCLES %0d outside %0d to %0d", where, layer_cycles, span,
                     u_wgrad.beat_cycle[u_wgrad.beat_cycle.size() - 1] - sent_cycle));
    if (longint'(stall_cycles) + layer.entries > longint'(layer_cycles))
      fail($sformatf("%s: STALL_CYCLES %0d with LAYER_CYCLES %0d for %0d entries", where, stall_cycles, layer_cycles,
                     layer.entries));
  endtask

  function automatic int nnz_per_kcycle();
    longint span;
    span = u_wgrad.beat_cycle[u_wgrad.beat_cycle.size() - 1] - u_wgrad.beat_cycle[0] + 1;
    return int'((longint'(u_wgrad.nonzeros) * 1000) / span);
  endfunction

  // ---------------------------------------------------------------------------
  // layer schedules

  // Random schedule: conflicts of every degree, back to back, then a mix; nulls and short rows.
  function automatic void random_schedule(sge_layer_model layer, sge_layer_builder builder, input int entries,
                                          input int row_count, input int null_percent, input bit corners);
    int owner_of [SLICES];
    int kind;
    layer.entries = entries;
    layer.rows = row_count;
    builder.set_windows(10, 40);
    builder.layout_all(entries, row_count, 30);
    for (int slot = 0; slot < entries; slot++) begin
      if (slot < 28)
        builder.conflict_group(2 + (slot / 4) % 7, owner_of);
      else begin
        kind = builder.random.below(10);
        if (kind < 4)
          builder.permutation(owner_of);
        else if (kind < 7)
          builder.conflict_group(builder.random.range(2, 8), owner_of);
        else
          for (int slice = 0; slice < SLICES; slice++)
            owner_of[slice] = builder.random.below(SLICES);
      end
      for (int slice = 0; slice < SLICES; slice++)
        builder.place(layer, slice, slot, owner_of[slice], builder.window_column(owner_of[slice]),
                      builder.random.bf16_ordinary(), builder.random.chance(null_percent));
    end
    builder.fill_data(layer, corners);
  endfunction

  // Full load: every slot nonzero, every group a permutation of the owners.
  function automatic void full_load_schedule(sge_layer_model layer, sge_layer_builder builder, input int entries,
                                             input int row_count);
    int owner_of [SLICES];
    layer.entries = entries;
    layer.rows = row_count;
    builder.layout_all(entries, row_count, 0);
    for (int slot = 0; slot < entries; slot++) begin
      builder.permutation(owner_of);
      for (int slice = 0; slice < SLICES; slice++)
        builder.place(layer, slice, slot, owner_of[slice], builder.window_column(owner_of[slice]),
                      builder.random.bf16_ordinary(), 1'b0);
    end
    builder.fill_data(layer, 1'b0);
  endfunction

  function automatic sge_layer_builder new_builder();
    sge_layer_builder builder;
    builder = new(random);
    return builder;
  endfunction

  // a random layer with small windows, loaded, run and unloaded
  task automatic random_layer_round(input int entries, input int row_count, input string where);
    sge_layer_model layer;
    sge_layer_builder builder;
    layer = new();
    builder = new_builder();
    random_schedule(layer, builder, entries, row_count, 10, 1'b0);
    load_layer(layer, builder, 1'b0);
    run_layer(layer, where);
    unload_windows(layer, builder, where);
  endtask

  // ---------------------------------------------------------------------------
  // tests

  task automatic test_workload();
    sge_layer_model layer;
    sge_layer_builder builder;
    logic [31:0] status;
    real idle_start;
    real idle_end;

    // idle
    reg_read(REG_STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %08h after reset", status));
    idle_start = $realtime;
    wait_ns(2200.0);
    idle_end = $realtime;
    reg_read(REG_STATUS, status);
    if (status[STATUS_CLOCKS_ON])
      fail("clocks on while idle");

    // full load
    layer = new();
    builder = new_builder();
    full_load_schedule(layer, builder, MAX_ENTRIES, ROW_WORDS);
    load_layer(layer, builder, 1'b1);
    run_layer(layer, "workload");
    if (u_wgrad.beats.size() > 1) begin
      $display("FIGURE nnz_per_kcycle %0d", nnz_per_kcycle());
      $display("FIGURE idle_start_ns %0d", int'(idle_start));
      $display("FIGURE idle_end_ns %0d", int'(idle_end));
      $display("FIGURE load_start_ns %0d", int'(u_wgrad.beat_time[0]));
      $display("FIGURE load_end_ns %0d", int'(u_wgrad.beat_time[u_wgrad.beat_time.size() - 1]));
    end
    unload_windows(layer, builder, "workload");
  endtask

  task automatic test_random();
    sge_layer_model layer;
    sge_layer_builder builder;
    int entries;
    int row_count;
    entries = random.range(300, 400);
    row_count = random.range(20, 60);
    layer = new();
    builder = new_builder();
    u_router.gap_percent = 20;
    random_schedule(layer, builder, entries, row_count, 10, 1'b0);

    // slice 7 lists three rows more than ROWS, so its replay wraps below row 0
    builder.layout_rows(7, entries, row_count + 3, 30);
    for (int slot = 0; slot < entries; slot++)
      builder.place(layer, 7, slot, entry_owner(layer.index_list[7][entries - 1 - slot]),
                    entry_column(layer.index_list[7][entries - 1 - slot]),
                    entry_weight(layer.index_list[7][entries - 1 - slot]),
                    entry_null(layer.index_list[7][entries - 1 - slot]));

    load_layer(layer, builder, 1'b1);
    u_router.gap_percent = 0;
    run_layer(layer, "random first layer");
    unload_windows(layer, builder, "random first layer");

    // again into the zeroed rows
    run_layer(layer, "random second layer");
    unload_windows(layer, builder, "random second layer");
  endtask

  task automatic test_same_column();
    sge_layer_model layer;
    sge_layer_builder builder;
    int owner_of [SLICES];
    int target_owner;
    int target_column;
    int spacing [$];
    int uses [$];
    int slot;
    int figure;

    // Part 1: one column met back to back, 1 to 5 groups apart, twice in one group,
    // with and without another column of the same owner in between.
    layer = new();
    builder = new_builder();
    layer.entries = 260;
    layer.rows = 30;
    builder.set_windows(16, 16);
    builder.layout_all(layer.entries, layer.rows, 0);
    target_owner = random.below(SLICES);
    target_column = (builder.column_base[target_owner] + 5) % COLUMNS;
    spacing = {1, 1, 1, 1, 2, 3, 4, 5, 0, 1, 2, 3, 4, 5, 5, 4, 3, 2, 1, 0, 1, 0, 2};
    uses = {};
    slot = 2;
    foreach (spacing[index]) begin
      slot += (spacing[index] == 0) ? 1 : spacing[index];
      uses.push_back(slot);
    end
    for (int group = 0; group < layer.entries; group++) begin
      bit used;
      bit twice;
      bit between;
      used = 0;
      foreach (uses[index])
        if (uses[index] == group || uses[index] + 120 == group)
          used = 1;
      twice = used && (group % 5 == 0);
      between = !used && (group >= 120) && (group % 2 == 1);
      builder.permutation(owner_of);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (owner_of[slice] == target_owner) begin
          if (used)
            builder.place(layer, slice, group, target_owner, target_column, random.bf16_ordinary(), 1'b0);
          else if (between)
            builder.place(layer, slice, group, target_owner, (target_column + 1 + random.below(8)) % COLUMNS,
                          random.bf16_ordinary(), 1'b0);
          else
            builder.place(layer, slice, group, 0, 0, 16'h0, 1'b1);
        end else if (twice && owner_of[slice] == (target_owner + 1) % SLICES) begin
          builder.place(layer, slice, group, target_owner, target_column, random.bf16_ordinary(), 1'b0);
        end else begin
          builder.place(layer, slice, group, owner_of[slice], builder.window_column(owner_of[slice]),
                        random.bf16_ordinary(), 1'b0);
        end
      end
    end
    builder.fill_data(layer, 1'b0);
    load_layer(layer, builder, 1'b0);
    run_layer(layer, "same column spacing");
    unload_windows(layer, builder, "same column spacing");

    // Part 2: full load where one column is used by a different requester in every group.
    layer = new();
    builder = new_builder();
    layer.entries = MAX_ENTRIES;
    layer.rows = ROW_WORDS;
    builder.set_windows(32, 32);
    builder.layout_all(layer.entries, layer.rows, 0);
    target_owner = random.below(SLICES);
    target_column = (builder.column_base[target_owner] + 17) % COLUMNS;
    for (int group = 0; group < layer.entries; group++) begin
      int requester;
      int others [$];
      int swap;
      int other;
      requester = (group * 3 + 1) % SLICES;
      others = {};
      for (int owner = 0; owner < SLICES; owner++)
        if (owner != target_owner)
          others.push_back(owner);
      for (int position = others.size() - 1; position > 0; position--) begin
        other = random.below(position + 1);
        swap = others[position];
        others[position] = others[other];
        others[other] = swap;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slice == requester) begin
          builder.place(layer, slice, group, target_owner, target_column, random.bf16_ordinary(), 1'b0);
        end else begin
          other = others.pop_front();
          builder.place(layer, slice, group, other, builder.window_column(other), random.bf16_ordinary(), 1'b0);
        end
      end
    end
    builder.fill_data(layer, 1'b0);
    load_layer(layer, builder, 1'b0);
    run_layer(layer, "same column full load");
    if (u_wgrad.beats.size() > 1) begin
      figure = nnz_per_kcycle();
      $display("FIGURE same_column_nnz_per_kcycle %0d", figure);
      if (figure < 7900)
        fail($sformatf("same column full load: %0d nonzeros per 1,000 cycles, below 7,900", figure));
    end
    unload_windows(layer, builder, "same column full load");
  endtask

  // Set starting accumulators so that the first operand into some columns cancels them,
  // exactly or to the last place.
  function automatic void cancel_accumulators(sge_layer_model layer);
    logic [31:0] operand;
    int column;
    bit seen [COLUMNS];
    layer.replay();
    for (int owner = 0; owner < SLICES; owner++) begin
      foreach (seen[index])
        seen[index] = 0;
      for (int arrival = 0; arrival < layer.arrival_column[owner].size(); arrival++) begin
        column = layer.arrival_column[owner][arrival];
        if (arrival > 0 && layer.arrival_column[owner][arrival - 1] == column)
          continue;
        if (seen[column])
          continue;
        seen[column] = 1;
        if (column % 3 == 0)
          continue;
        for (int sample = 0; sample < 4; sample++) begin
          operand = layer.arrival_product[owner][4*arrival + sample];
          if (arrival + 1 < layer.arrival_column[owner].size() && layer.arrival_column[owner][arrival + 1] == column)
            operand = fp32_add(operand, layer.arrival_product[owner][4*(arrival + 1) + sample]);
          layer.accumulator[owner][column][sample] = operand ^ 32'h8000_0000 ^ ((column % 3 == 2) ? 32'h1 : 32'h0);
        end
      end
    end
  endfunction

  task automatic test_arith();
    sge_layer_model layer;
    sge_layer_builder builder;
    int target_sums [12] = '{-1, 0, 1, 2, 126, 127, 128, 129, 253, 254, 255, 256};
    int row_of [MAX_ENTRIES];
    int row;
    int sample;
    int exponent;
    logic [31:0] entry;
    logic [63:0] values;

    layer = new();
    builder = new_builder();
    random_schedule(layer, builder, 200, 24, 8, 1'b1);

    // exponent sums at the limits, on the accumulate lanes (weight times gradient) and
    // on the gradient lanes (gradient times activation)
    for (int slice = 0; slice < SLICES; slice++) begin
      row = -1;
      for (int index = 0; index < layer.entries; index++) begin
        if (entry_row_first(layer.index_list[slice][index]))
          row++;
        row_of[index] = row;
      end
      for (int index = 0; index < layer.entries; index++) begin
        entry = layer.index_list[slice][index];
        if (entry_null(entry) || random.chance(40))
          continue;
        sample = random.below(4);
        values = layer.outgrad[slice][row_of[index]];
        exponent = int'(values[16*sample + 7 +: 8]);
        if (exponent == 0 || exponent == 255)
          continue;
        exponent = target_sums[random.below(12)] + 127 - exponent;
        if (exponent >= 1 && exponent <= 254) begin
          if (random.chance(50))
            layer.index_list[slice][index][14:7] = 8'(exponent);
          else
            layer.activation[entry_owner(entry)][entry_column(entry)][16*sample + 7 +: 8] = 8'(exponent);
        end
      end
    end

    // exact and near cancellation in the gradient sums
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int row_index = 0; row_index < ROW_WORDS; row_index += 4) begin
        values = layer.outgrad[slice][row_index];
        layer.outgrad[slice][row_index] = {values[47:32], values[47:32], values[15:0], values[15:0]};
      end
      for (int column = 0; column < COLUMNS; column += 3) begin
        values = layer.activation[slice][column];
        layer.activation[slice][column] = {values[47:32] ^ 16'h8001, values[47:32], values[15:0] ^ 16'h8000,
                                           values[15:0]};
      end
    end

    cancel_accumulators(layer);
    load_layer(layer, builder, 1'b0);
    run_layer(layer, "arithmetic corners");
    unload_windows(layer, builder, "arithmetic corners");

    // Every product seen alone: one nonzero sample in each output-gradient row, each column met once
    // and accumulators from zero, so no sum can absorb a product at the flush or overflow limit.
    layer = new();
    builder = new_builder();
    layer.entries = COLUMNS;
    layer.rows = 64;
    builder.layout_all(layer.entries, layer.rows, 0);
    for (int slot = 0; slot < layer.entries; slot++)
      for (int slice = 0; slice < SLICES; slice++)
        builder.place(layer, slice, slot, (slice + slot) % SLICES, slot, 16'h0, 1'b0);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int row_index = 0; row_index < ROW_WORDS; row_index++) begin
        for (int position = 0; position < 4; position++)
          layer.outgrad[slice][row_index][16*position +: 16] = {random.chance(50), 15'h0};
        sample = (row_index + slice) % 4;
        layer.outgrad[slice][row_index][16*sample +: 16] = {random.chance(50), 8'(isolated_exponent()),
                                                            random.chance(40) ? 7'h0 : 7'(random.next())};
      end
      for (int column = 0; column < COLUMNS; column++) begin
        for (int position = 0; position < 4; position++) begin
          layer.activation[slice][column][16*position +: 16] = random.bf16_ordinary();
          layer.accumulator[slice][column][position] = random.chance(80) ? {random.chance(50), 31'h0}
                                                                          : random.fp32_corner();
        end
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      row = -1;
      for (int index = 0; index < layer.entries; index++) begin
        if (entry_row_first(layer.index_list[slice][index]))
          row++;
        row_of[index] = row;
      end
      for (int slot = 0; slot < layer.entries; slot++) begin
        int index;
        int owner;
        index = layer.entries - 1 - slot;
        owner = (slice + slot) % SLICES;
        sample = (row_of[index] + slice) % 4;
        values = layer.outgrad[slice][row_of[index]];
        layer.index_list[slice][index][15:0] =
          paired_operand(int'(values[16*sample + 7 +: 8]), target_sums[random.below(12)]);
        layer.activation[owner][slot][16*sample +: 16] =
          paired_operand(int'(values[16*sample + 7 +: 8]), target_sums[random.below(12)]);
      end
    end
    load_layer(layer, builder, 1'b0);
    run_layer(layer, "isolated products");
    unload_windows(layer, builder, "isolated products");
  endtask

  function automatic int isolated_exponent();
    int choices [9] = '{1, 2, 60, 126, 127, 128, 200, 253, 254};
    return choices[random.below(9)];
  endfunction

  // A BF16 whose product with an operand of the given exponent has the given exponent sum
  // (ea + eb - 127), or now and then a zero, subnormal, infinity or NaN.
  function automatic logic [15:0] paired_operand(input int other_exponent, input int target_sum);
    int exponent;
    int pick;
    pick = random.below(100);
    if (pick < 3)
      return {random.chance(50), 15'h0};
    if (pick < 6)
      return {random.chance(50), 8'h00, 7'(random.range(1, 127))};
    if (pick < 8)
      return {random.chance(50), 8'hFF, 7'h00};
    if (pick < 9)
      return {random.chance(50), 8'hFF, 7'(random.range(1, 127))};
    exponent = target_sum + 127 - other_exponent;
    if (exponent < 1 || exponent > 254)
      exponent = random.range(1, 254);
    return {random.chance(50), 8'(exponent), random.chance(40) ? 7'h0 : 7'(random.next())};
  endfunction

  task automatic test_backpressure();
    sge_layer_model layer;
    sge_layer_builder builder;
    logic [31:0] stall_cycles;

    layer = new();
    builder = new_builder();
    random_schedule(layer, builder, 420, 40, 10, 1'b0);
    load_layer(layer, builder, 1'b0);

    // wgrad_tready: one cycle low, long low, toggling, random
    fork
      begin
        wait_beat_count(20);
        @(posedge clk);
        u_wgrad.ready_mode = READY_LOW;
        @(posedge clk);
        u_wgrad.ready_mode = READY_HIGH;
        wait_beat_count(60);
        u_wgrad.ready_mode = READY_LOW;
        wait_cycles(400);
        u_wgrad.ready_mode = READY_HIGH;
        wait_beat_count(140);
        u_wgrad.ready_mode = READY_TOGGLE;
        wait_beat_count(220);
        u_wgrad.low_percent = 30 + random.below(40);
        u_wgrad.ready_mode = READY_RANDOM;
        wait_beat_count(410);
        u_wgrad.ready_mode = READY_HIGH;
      end
    join_none
    run_layer(layer, "wgrad back-pressure");
    u_wgrad.ready_mode = READY_HIGH;
    reg_read(REG_STALL_CYCLES, stall_cycles);
    if (stall_cycles < 300)
      fail($sformatf("STALL_CYCLES %0d after 400 cycles of wgrad_tready low", stall_cycles));

    // router_tx_tready by slice: one cycle low, long low, toggling, random
    for (int slice = 0; slice < SLICES; slice++) begin
      fork
        begin
          case (slice % 4)
            0: begin
              wait_row_count(3);
              u_router.ready_mode = READY_LOW;
              @(posedge clk);
              u_router.ready_mode = READY_HIGH;
            end
            1: begin
              wait_row_count(2);
              u_router.ready_mode = READY_LOW;
              wait_cycles(150);
              u_router.ready_mode = READY_HIGH;
            end
            2: u_router.ready_mode = READY_TOGGLE;
            default: begin
              u_router.low_percent = 50;
              u_router.ready_mode = READY_RANDOM;
            end
          endcase
        end
      join_none
      unload_check(layer, slice, builder.column_base[slice], builder.column_count[slice],
                   $sformatf("router_tx back-pressure slice %0d", slice));
      u_router.ready_mode = READY_HIGH;
    end
  endtask

  function automatic void new_row(sge_layer_model layer, input int slice, input int column);
    for (int sample = 0; sample < 4; sample++)
      layer.accumulator[slice][column][sample] = random.next();
  endfunction

  task automatic test_unload();
    sge_layer_model layer;
    logic [63:0] words [$];
    logic [127:0] beats [$];
    int plan_slice [$];
    int plan_column [$];
    int plan_count [$];
    int first;
    int expected_rows;

    layer = new();
    for (int slice = 0; slice < SLICES; slice++)
      for (int column = 0; column < COLUMNS; column++)
        for (int sample = 0; sample < 4; sample++)
          layer.accumulator[slice][column][sample] = random.next();

    // every bank, whole
    for (int slice = 0; slice < SLICES; slice++) begin
      words = {};
      for (int address = 0; address < 2 * COLUMNS; address++)
        words.push_back(layer.accumulator_word(slice, address));
      load_words(slice, MEM_ACCUMULATOR, 0, words);
    end

    // Unloads sent back to back: runs at one owner, and alternating owners, covering every row once.
    plan_slice = {0, 1, 2, 1, 2, 3, 3, 3, 4, 5, 4, 5, 6, 7, 6, 7, 6, 7};
    plan_column = {0, 0, 0, 128, 128, 0, 1, 100, 250, 0, 0, 64, 0, 0, 2, 2, 255, 255};
    plan_count = {256, 128, 128, 128, 128, 1, 99, 156, 6, 64, 250, 192, 2, 2, 253, 253, 1, 1};
    u_router.clear();
    expected_rows = 0;
    foreach (plan_count[index])
      expected_rows += plan_count[index];
    u_router.ready_mode = READY_HIGH;
    foreach (plan_slice[index]) begin
      beats = {command_header(CMD_UNLOAD, plan_slice[index], index % 4, plan_column[index], plan_count[index])};
      router_send(beats);
    end
    wait_rows(expected_rows, 20 * expected_rows, "full unload");
    wait_cycles(8);
    if (u_router.rows.size() != expected_rows)
      fail($sformatf("full unload: %0d rows, expected %0d", u_router.rows.size(), expected_rows));
    first = 0;
    foreach (plan_slice[index]) begin
      check_rows(layer, first, plan_slice[index], plan_column[index], plan_count[index], 1'b1,
                 $sformatf("full unload command %0d", index));
      first += plan_count[index];
    end

    // every row reads zero afterwards
    for (int slice = 0; slice < SLICES; slice++)
      unload_check(layer, slice, 0, COLUMNS, $sformatf("second unload slice %0d", slice));

    // A zero count returns nothing.
    u_router.clear();
    router_send({command_header(CMD_UNLOAD, 2, 0, 10, 0)});
    wait_cycles(60);
    if (u_router.rows.size() != 0)
      fail("unload of zero rows returned rows");

    // Load packet forms, each checked through the accumulator bank of slice 1, whose rows are zero here
    // odd count: addresses 0 to 2
    new_row(layer, 1, 0);
    new_row(layer, 1, 1);
    layer.accumulator[1][1][2] = '0;
    layer.accumulator[1][1][3] = '0;
    router_send({command_header(CMD_LOAD, 1, MEM_ACCUMULATOR, 0, 3),
                 data_beat(layer.accumulator_word(1, 1), layer.accumulator_word(1, 0)),
                 data_beat(64'hDEAD_0000_DEAD_0001, layer.accumulator_word(1, 2))});
    unload_check(layer, 1, 0, 2, "load of an odd count");

    // count 1 with three beats to tlast: address 3 only, and 4 to 7 stay zero
    new_row(layer, 1, 1);
    layer.accumulator[1][1][0] = '0;
    layer.accumulator[1][1][1] = '0;
    router_send({command_header(CMD_LOAD, 1, MEM_ACCUMULATOR, 3, 1),
                 data_beat(64'hDEAD_0000_DEAD_0002, layer.accumulator_word(1, 3)),
                 data_beat(64'hDEAD_0000_DEAD_0003, 64'hDEAD_0000_DEAD_0004),
                 data_beat(64'hDEAD_0000_DEAD_0005, 64'hDEAD_0000_DEAD_0006)});
    unload_check(layer, 1, 1, 3, "load with words past its count");

    // count 8 ended by tlast after four words: addresses 4 to 7
    new_row(layer, 1, 2);
    new_row(layer, 1, 3);
    router_send({command_header(CMD_LOAD, 1, MEM_ACCUMULATOR, 4, 8),
                 data_beat(layer.accumulator_word(1, 5), layer.accumulator_word(1, 4)),
                 data_beat(layer.accumulator_word(1, 7), layer.accumulator_word(1, 6))});
    unload_check(layer, 1, 2, 4, "load ended early by tlast");

    // from address 510 on to 1
    new_row(layer, 1, 255);
    new_row(layer, 1, 0);
    router_send({command_header(CMD_LOAD, 1, MEM_ACCUMULATOR, 510, 4),
                 data_beat(layer.accumulator_word(1, 511), layer.accumulator_word(1, 510)),
                 data_beat(layer.accumulator_word(1, 1), layer.accumulator_word(1, 0))});
    unload_check(layer, 1, 255, 2, "load that wraps");

    // other commands drop the whole packet, including a beat that looks like a header
    router_send({command_header(4'd0, 1, MEM_ACCUMULATOR, 8, 2), data_beat(64'h1, 64'h2),
                 command_header(CMD_LOAD, 1, MEM_ACCUMULATOR, 8, 2)});
    router_send({command_header(4'd3, 1, MEM_ACCUMULATOR, 8, 2), data_beat(64'h3, 64'h4)});
    router_send({command_header(4'd15, 1, MEM_ACCUMULATOR, 8, 2)});
    unload_check(layer, 1, 4, 2, "packets with other commands");

    // unload with beats after the header up to tlast
    new_row(layer, 1, 6);
    router_send({command_header(CMD_LOAD, 1, MEM_ACCUMULATOR, 12, 2), data_beat(layer.accumulator_word(1, 13), layer.accumulator_word(1, 12))});
    u_router.clear();
    router_send({command_header(CMD_UNLOAD, 1, MEM_ACCUMULATOR, 5, 3),
                 command_header(CMD_UNLOAD, 1, 0, 100, 4),
                 command_header(CMD_LOAD, 1, MEM_ACCUMULATOR, 8, 2)});
    wait_rows(3, 400, "unload with extra beats");
    wait_cycles(8);
    if (u_router.rows.size() != 3)
      fail($sformatf("unload with extra beats: %0d rows, expected 3", u_router.rows.size()));
    check_rows(layer, 0, 1, 5, 3, 1'b1, "unload with extra beats");

    // A load header with tlast writes nothing. The dropped beats after it (another CMD, and an
    // unload's extra beats) must not be taken as that load's words.
    new_row(layer, 1, 10);
    router_send({command_header(CMD_LOAD, 1, MEM_ACCUMULATOR, 20, 2), data_beat(layer.accumulator_word(1, 21), layer.accumulator_word(1, 20))});
    router_send({command_header(CMD_LOAD, 1, MEM_ACCUMULATOR, 20, 2)});
    router_send({command_header(4'd0, 1, MEM_ACCUMULATOR, 20, 2), data_beat(64'hDEAD_0000_DEAD_0007, 64'hDEAD_0000_DEAD_0008)});
    router_send({command_header(CMD_LOAD, 1, MEM_ACCUMULATOR, 22, 2)});
    u_router.clear();
    router_send({command_header(CMD_UNLOAD, 1, 0, 12, 1), data_beat(64'hDEAD_0000_DEAD_0009, 64'hDEAD_0000_DEAD_000A)});
    wait_rows(1, 200, "unload behind a header-only load");
    wait_cycles(8);
    check_rows(layer, 0, 1, 12, 1, 1'b1, "unload behind a header-only load");
    unload_check(layer, 1, 10, 2, "header-only load");
  endtask

  // Write START while a layer runs or a command is served, and with settings out of range.
  task automatic expect_no_layer(input string where);
    logic [31:0] status;
    int beats_before;
    beats_before = u_wgrad.beats.size();
    reg_write(REG_CONTROL, 32'h1);
    reg_read(REG_STATUS, status);
    if (status[STATUS_RUNNING])
      fail($sformatf("%s: START was taken (STATUS %08h)", where, status));
    wait_cycles(100);
    if (u_wgrad.beats.size() != beats_before)
      fail($sformatf("%s: wgrad beats after an ignored START", where));
  endtask

  // START against the end of the clock hold

  realtime last_rise = 0.0;
  real write_phase_ns = -1.0;

  always @(posedge clk)
    last_rise = $realtime;

  // edges of the latest trial, from the ports and LAYER_CYCLES
  longint trial_write;
  longint trial_header;
  longint trial_start;
  int trial_layer_cycles;

  task automatic wait_clocks_off(input string where);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while ((status[STATUS_CLOCKS_ON] || status[STATUS_LINK_BUSY] || status[STATUS_RUNNING]) && tries < 50);
    if (status[STATUS_CLOCKS_ON] || status[STATUS_LINK_BUSY] || status[STATUS_RUNNING])
      fail($sformatf("%s: STATUS %08h, the clocks stay on", where, status));
  endtask

  // One START written from a ring_clk falling edge, with a dropped router
  // command (command 0) put on router_rx header_delay edges later to start a
  // clock hold, or none for a negative delay. The layer is run and checked, and
  // its START edge is the last beat's edge less LAYER_CYCLES.
  // Every write leaves at the clk phase of the first one, to within 20 ps, so
  // that its crossing into clk takes the same number of edges. The two clocks
  // slip by 8 ps every second ring cycle, so this can wait a few microseconds.
  task automatic hold_trial(sge_layer_model layer, input int header_delay, input string where, output bit hung);
    logic [1:0] answer;
    logic [31:0] back;
    logic [31:0] layer_cycles;
    bit dropped_one;
    real phase;

    wait_clocks_off(where);
    layer.run();
    u_wgrad.clear();
    do begin
      @(negedge ring_clk);
      phase = $realtime - last_rise;
    end while (write_phase_ns >= 0.0 && (phase - write_phase_ns > 0.02 || write_phase_ns - phase > 0.02));
    if (write_phase_ns < 0.0)
      write_phase_ns = phase;
    trial_write = cycle;
    trial_header = -1;
    trial_start = -1;
    trial_layer_cycles = -1;
    fork
      begin
        u_ring.immediate = 1;
        ring_packet(OP_WRITE, 17'd0, REG_CONTROL, 32'h1, answer, back, dropped_one);
        if (answer != RESP_DONE)
          fail($sformatf("%s: START write answered %s", where, response_name(answer)));
      end
      begin
        if (header_delay >= 0) begin
          while (cycle < trial_write + header_delay)
            @(negedge clk);
          u_router.immediate = 1;
          router_send({command_header(4'd0, 0, 0, 0, 0)});
          if (u_router.accepted_cycle.size() == 1)
            trial_header = u_router.accepted_cycle[0];
        end
      end
    join

    wait_beats(layer.entries, 60 * layer.entries + 2000, where);
    hung = (u_wgrad.beats.size() < layer.entries);
    if (hung)
      return;
    wait_done(where);
    wait_cycles(10);
    compare_beats(layer, where);
    reg_read(REG_LAYER_CYCLES, layer_cycles);
    trial_layer_cycles = int'(layer_cycles);
    trial_start = u_wgrad.beat_cycle[u_wgrad.beat_cycle.size() - 1] - longint'(layer_cycles);
    if (header_delay >= 0 && trial_header < 0)
      fail($sformatf("%s: the router command was not taken", where));
  endtask

  // A START is moved one edge at a time against the hold left by a router
  // command until it lands on the edge at which the hold runs out. A START
  // taken while the enables are up runs at once, and one taken on that edge
  // or later waits for them to be raised again, so that edge is the first one
  // whose layer takes as long as a START with the clocks off. Every trial runs
  // the same layer, and the accumulators are checked after the last.
  task automatic test_start_at_hold_end();
    sge_layer_model layer;
    sge_layer_builder builder;
    int write_lead;
    int cold_cycles;
    int distance;
    int landed_distance;
    bit hung;
    bit waited [int];
    longint start_at [int];
    longint header_at [int];
    int cycles_at [int];

    layer = new();
    builder = new_builder();
    random_schedule(layer, builder, 24, 8, 10, 1'b0);
    load_layer(layer, builder, 1'b0);
    wait_link_idle("START at the hold's end");
    reg_write(REG_ENTRIES, layer.entries);
    reg_write(REG_ROWS, layer.rows);

    // with the clocks off
    hold_trial(layer, -1, "START with the clocks off", hung);
    write_lead = int'(trial_start - trial_write);
    cold_cycles = trial_layer_cycles;
    $display("BENCH hold: START written at edge %0d with the clocks off, taken at edge %0d, LAYER_CYCLES %0d",
             trial_write, trial_start, cold_cycles);

    // Distances from the command to the START. The hold is eight cycles after
    // the last demand, so the search begins near there.
    distance = 8;
    landed_distance = -1;
    for (int trial = 0; trial < 8 && landed_distance < 0 && !hung; trial++) begin
      hold_trial(layer, write_lead - distance, $sformatf("START hold trial %0d", trial), hung);
      if (hung) begin
        $display("BENCH hold trial %0d: START written at edge %0d, command taken at edge %0d, the layer hung",
                 trial, trial_write, trial_header);
        break;
      end
      distance = int'(trial_start - trial_header);
      waited[distance] = (trial_layer_cycles >= cold_cycles);
      start_at[distance] = trial_start;
      header_at[distance] = trial_header;
      cycles_at[distance] = trial_layer_cycles;
      if (waited[distance])
        $display("BENCH hold trial %0d: command taken at edge %0d, START at edge %0d (%0d after), LAYER_CYCLES %0d, waited for the enables",
                 trial, trial_header, trial_start, distance, trial_layer_cycles);
      else
        $display("BENCH hold trial %0d: command taken at edge %0d, START at edge %0d (%0d after), LAYER_CYCLES %0d, ran at once",
                 trial, trial_header, trial_start, distance, trial_layer_cycles);
      if (waited[distance] && waited.exists(distance - 1) && !waited[distance - 1])
        landed_distance = distance;
      else if (!waited[distance] && waited.exists(distance + 1) && waited[distance + 1])
        landed_distance = distance + 1;
      else
        distance += waited[distance] ? -1 : 1;
    end

    // A hung layer keeps RUNNING, so a core reset ends it.
    if (hung) begin
      core_reset(reset_ns);
      return;
    end
    if (landed_distance < 0) begin
      fail("no START landed on the edge at which the clock hold runs out");
      return;
    end
    $display("BENCH hold: START landed on edge %0d, %0d edges after the command, where the hold runs out; LAYER_CYCLES %0d there and %0d one edge earlier",
             start_at[landed_distance], landed_distance, cycles_at[landed_distance], cycles_at[landed_distance - 1]);
    unload_windows(layer, builder, "START at the hold's end");
  endtask

  task automatic test_ring();
    sge_layer_model layer;
    sge_layer_builder builder;
    logic [1:0] answer;
    logic [31:0] back;
    logic [31:0] status;
    logic [32:0] sent [$];
    logic [32:0] seen [$];
    logic [1:0] answers [$];
    logic [31:0] data_back [$];
    bit dropped [$];
    bit dropped_one;
    logic [127:0] beats [$];
    longint last_beat_cycle;
    int read_at;

    // identity, settings and read-only registers
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'h0, "STATUS after reset");
    expect_register(REG_LAYER_CYCLES, 32'h0, "LAYER_CYCLES after reset");
    expect_register(REG_ENTRIES, 32'h0, "ENTRIES after reset");
    reg_write(REG_ENTRIES, 32'h0000_0155);
    expect_register(REG_ENTRIES, 32'h0000_0155, "ENTRIES");
    reg_write(REG_ROWS, 32'h0000_005A);
    expect_register(REG_ROWS, 32'h0000_005A, "ROWS");
    reg_write(REG_ENTRIES, 32'hFFFF_FC05);
    expect_register(REG_ENTRIES, 32'h0000_0405, "ENTRIES upper bits");
    reg_write(REG_ROWS, 32'hFFFF_FF81);
    expect_register(REG_ROWS, 32'h0000_0081, "ROWS upper bits");
    reg_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_CONTROL, 32'h0, "CONTROL");
    reg_write(8'h07, 32'hFFFF_FFFF);
    expect_register(8'h07, 32'h0, "register 07");
    expect_register(8'hFF, 32'h0, "register FF");

    // busy: a second access while a read is pending, and while a write runs
    ring_packet(OP_READ, 17'd0, REG_ROWS, 32'hFFFF_FFFF, answer, back, dropped_one);
    if (answer != RESP_DONE)
      fail($sformatf("read of ROWS answered %s", response_name(answer)));
    ring_packet(OP_READ, 17'd0, REG_ID, 32'hFFFF_FFFF, answer, back, dropped_one);
    if (answer != RESP_BUSY)
      fail($sformatf("read while a read is pending answered %s", response_name(answer)));
    ring_packet(OP_WRITE, 17'd0, REG_ROWS, 32'h0000_0001, answer, back, dropped_one);
    if (answer != RESP_BUSY)
      fail($sformatf("write while a read is pending answered %s", response_name(answer)));
    do
      ring_packet(OP_COLLECT, 17'd0, 0, 32'h1234_5678, answer, back, dropped_one);
    while (answer == RESP_BUSY);
    if (answer != RESP_DONE || back !== 32'h0000_0081)
      fail($sformatf("collect of ROWS answered %s with %08h", response_name(answer), back));
    ring_packet(OP_WRITE, 17'd0, REG_ENTRIES, 32'h0000_0033, answer, back, dropped_one);
    if (answer != RESP_DONE)
      fail($sformatf("write of ENTRIES answered %s", response_name(answer)));
    ring_packet(OP_READ, 17'd0, REG_ENTRIES, 32'hFFFF_FFFF, answer, back, dropped_one);
    if (answer != RESP_BUSY)
      fail($sformatf("read while a write runs answered %s", response_name(answer)));
    expect_register(REG_ENTRIES, 32'h0000_0033, "ENTRIES after a busy read");

    // error: collect with nothing pending
    ring_packet(OP_COLLECT, 17'd0, 0, 32'hCAFE_F00D, answer, back, dropped_one);
    if (answer != RESP_ERROR)
      fail($sformatf("collect with nothing pending answered %s", response_name(answer)));

    // none, and headers for other nodes: a write two hops on is not performed
    ring_packet(OP_NONE, 17'd0, REG_ENTRIES, 32'h0, answer, back, dropped_one);
    ring_packet(OP_WRITE, 17'd2, REG_ENTRIES, 32'h0000_0077, answer, back, dropped_one);
    ring_packet(OP_WRITE, HOP_PASSED, REG_ENTRIES, 32'h0000_0078, answer, back, dropped_one);
    expect_register(REG_ENTRIES, 32'h0000_0033, "ENTRIES after writes for other nodes");

    // Frames for other hops every cycle, with a read and its collects among them.
    sent = {};
    for (int index = 0; index < 40; index++) begin
      if (index == 7)
        sent.push_back({1'b1, ring_header(OP_READ, 17'd0, RESP_NONE, 3'd5, REG_ENTRIES)});
      else if (index >= 15 && index % 4 == 3)
        sent.push_back({1'b1, ring_header(OP_COLLECT, 17'd0, RESP_NONE, 3'd2, 0)});
      else
        sent.push_back({1'b1, ring_header(2'(random.below(4)), 17'(random.range(1, 17'h1FFFE)), 2'(random.below(4)),
                                          3'(random.below(8)), random.below(256))});
      sent.push_back({1'b1, random.next()});
    end
    ring_stream(sent, seen);
    u_ring.check_packets(sent, seen, answers, data_back, dropped);
    read_at = -1;
    foreach (answers[index]) begin
      if (index == 7 && answers[index] != RESP_DONE)
        fail($sformatf("read among passing frames answered %s", response_name(answers[index])));
      if (index >= 15 && index % 4 == 3 && read_at < 0) begin
        if (answers[index] == RESP_DONE) begin
          read_at = index;
          if (data_back[index] !== 32'h0000_0033)
            fail($sformatf("collect among passing frames returned %08h", data_back[index]));
        end else if (answers[index] != RESP_BUSY) begin
          fail($sformatf("collect among passing frames answered %s", response_name(answers[index])));
        end
      end else if (index >= 15 && index % 4 == 3 && answers[index] != RESP_ERROR) begin
        fail($sformatf("collect after the result was taken answered %s", response_name(answers[index])));
      end
    end
    if (read_at < 0)
      fail("no collect among passing frames was answered done");

    // access during a core reset
    fork
      core_reset(300.0);
    join_none
    wait_ns(120.0);
    ring_packet(OP_READ, 17'd0, REG_ID, 32'hFFFF_FFFF, answer, back, dropped_one);
    if (answer != RESP_BUSY)
      fail($sformatf("read during a core reset answered %s", response_name(answer)));
    ring_packet(OP_COLLECT, 17'd0, 0, 32'hFFFF_FFFF, answer, back, dropped_one);
    if (answer != RESP_BUSY)
      fail($sformatf("collect during a core reset answered %s", response_name(answer)));
    ring_packet(OP_WRITE, 17'd0, REG_ROWS, 32'h0000_0011, answer, back, dropped_one);
    if (answer != RESP_BUSY)
      fail($sformatf("write during a core reset answered %s", response_name(answer)));
    wait (rst_n === 1'b1);
    wait_cycles(4);
    expect_register(REG_ROWS, 32'h0, "ROWS after a write during core reset");
    expect_register(REG_ENTRIES, 32'h0, "ENTRIES after core reset");

    // a layer for the START rules
    layer = new();
    builder = new_builder();
    random_schedule(layer, builder, 240, 30, 10, 1'b0);
    load_layer(layer, builder, 1'b0);

    // settings out of range
    reg_write(REG_ENTRIES, 0);
    reg_write(REG_ROWS, 30);
    expect_no_layer("START with ENTRIES 0");
    reg_write(REG_ENTRIES, 1025);
    expect_no_layer("START with ENTRIES 1025");
    reg_write(REG_ENTRIES, 240);
    reg_write(REG_ROWS, 0);
    expect_no_layer("START with ROWS 0");
    reg_write(REG_ROWS, 129);
    expect_no_layer("START with ROWS 129");
    expect_register(REG_STATUS, 32'h0, "STATUS after ignored STARTs");

    // START while a router command is served: one load of 1,024 words that wraps twice
    reg_write(REG_ROWS, 30);
    fork
      begin
        logic [63:0] words [$];
        words = {};
        for (int address = 0; address < 1024; address++)
          words.push_back(layer.index_word(5, address % 512));
        load_words(5, MEM_INDEX, 0, words);
      end
      begin
        wait_cycles(40);
        reg_read(REG_STATUS, status);
        if (!status[STATUS_LINK_BUSY])
          fail($sformatf("STATUS %08h during a long load", status));
        expect_no_layer("START during a load");
      end
    join

    // START while running: ignored, and ENTRIES written meanwhile waits for the next START
    layer.run();
    reg_write(REG_ENTRIES, 240);
    u_wgrad.clear();
    u_wgrad.ready_mode = READY_RANDOM;
    u_wgrad.low_percent = 85;
    reg_write(REG_CONTROL, 1);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_RUNNING] || status[STATUS_DONE] || !status[STATUS_CLOCKS_ON])
      fail($sformatf("STATUS %08h while a layer runs", status));
    reg_write(REG_ENTRIES, 17);
    reg_write(REG_CONTROL, 1);

    // A load sent during the layer waits for it to end: the layer's gradients keep the old activations.
    beats = {command_header(CMD_LOAD, 2, MEM_ACTIVATION, builder.column_base[2], 2),
             data_beat(64'h3F80_3F80_3F80_3F80, 64'hBF80_BF80_BF80_BF80)};
    router_send(beats);
    if (u_router.accepted_cycle.size() != 2 || u_wgrad.beats.size() < layer.entries)
      fail("load header taken while the layer ran");
    last_beat_cycle = u_wgrad.beat_cycle.size() > 0 ? u_wgrad.beat_cycle[u_wgrad.beat_cycle.size() - 1] : 0;
    if (u_router.accepted_cycle.size() > 0 && u_router.accepted_cycle[0] <= last_beat_cycle)
      fail("load header taken before the last wgrad beat");
    u_wgrad.ready_mode = READY_HIGH;
    layer.activation[2][builder.column_base[2]] = 64'hBF80_BF80_BF80_BF80;
    layer.activation[2][(builder.column_base[2] + 1) % COLUMNS] = 64'h3F80_3F80_3F80_3F80;

    // an unload right behind it holds every accumulate
    u_router.clear();
    router_send({command_header(CMD_UNLOAD, 3, 0, builder.column_base[3], builder.column_count[3])});
    wait_rows(builder.column_count[3], 2000, "unload during a layer");
    wait_cycles(8);
    check_rows(layer, 0, 3, builder.column_base[3], builder.column_count[3], 1'b1, "unload during a layer");
    wait_done("layer with a second START");
    wait_cycles(300);
    compare_beats(layer, "layer with a second START");

    // the write of ENTRIES took effect at this START, and a START is performed once
    reg_write(REG_ROWS, 30);
    layer.entries = 17;
    layer.rows = 30;
    for (int slice = 0; slice < SLICES; slice++)
      for (int entry = 0; entry < 17; entry++)
        layer.index_list[slice][entry][28] = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [63:0] words [$];
      words = {};
      for (int address = 0; address < 9; address++)
        words.push_back(layer.index_word(slice, address));
      load_words(slice, MEM_INDEX, 0, words);
    end
    wait_link_idle("null layer");
    layer.run();
    u_wgrad.clear();
    reg_write(REG_CONTROL, 1);
    wait_beats(17, 3000, "layer of 17 null entries");
    wait_done("layer of 17 null entries");
    wait_cycles(400);
    compare_beats(layer, "layer of 17 null entries");
    unload_windows(layer, builder, "after the null layer");

    // START on the last edge of the clock hold
    test_start_at_hold_end();
  endtask

  // Core reset at the minimum length while a layer runs and while a load is sent.
  task automatic test_core_reset();
    sge_layer_model layer;
    sge_layer_builder builder;
    logic [31:0] status;
    logic [63:0] words [$];

    // during a layer
    layer = new();
    builder = new_builder();
    random_schedule(layer, builder, 300, 30, 10, 1'b0);
    load_layer(layer, builder, 1'b0);
    wait_link_idle("core reset in a layer");
    reg_write(REG_ENTRIES, layer.entries);
    reg_write(REG_ROWS, layer.rows);
    u_wgrad.clear();
    reg_write(REG_CONTROL, 1);
    wait_beats(100, 4000, "core reset in a layer");
    core_reset(reset_ns);
    first_cycle_accesses("core reset in a layer");
    expect_register(REG_STATUS, 32'h0, "STATUS after core reset in a layer");
    expect_register(REG_ENTRIES, 32'h0, "ENTRIES after core reset in a layer");

    // during a load
    layer = new();
    builder = new_builder();
    random_schedule(layer, builder, 200, 30, 10, 1'b0);
    words = {};
    for (int address = 0; address < 512; address++)
      words.push_back(layer.index_word(2, address));
    fork
      load_words(2, MEM_INDEX, 0, words);
      begin
        wait_cycles(300);
        core_reset(reset_ns);
      end
    join
    if (!u_router.aborted)
      fail("load was not cut by the core reset");
    first_cycle_accesses("core reset in a load");
    load_layer(layer, builder, 1'b0);
    run_layer(layer, "layer after core reset in a load");
    unload_windows(layer, builder, "layer after core reset in a load");

    // idle with every clock gate closed, then a layer
    wait_ns(300.0);
    reg_read(REG_STATUS, status);
    if (status[STATUS_CLOCKS_ON])
      fail($sformatf("STATUS %08h when idle", status));
    core_reset(reset_ns);
    layer = new();
    builder = new_builder();
    random_schedule(layer, builder, 200, 30, 10, 1'b0);
    load_layer(layer, builder, 1'b0);
    run_layer(layer, "layer after core reset when idle");

    // an unload sent with the last beat includes every accumulate
    reg_write(REG_ENTRIES, layer.entries);
    reg_write(REG_ROWS, layer.rows);
    layer.run();
    u_wgrad.clear();
    u_router.clear();
    reg_write(REG_CONTROL, 1);
    wait_beat_count(layer.entries - 1);
    router_send({command_header(CMD_UNLOAD, 4, 0, builder.column_base[4], builder.column_count[4])});
    wait_rows(builder.column_count[4], 2000, "unload at the end of a layer");
    wait_cycles(8);
    compare_beats(layer, "layer before an unload");
    check_rows(layer, 0, 4, builder.column_base[4], builder.column_count[4], 1'b1, "unload at the end of a layer");
    wait_done("layer before an unload");
    for (int slice = 0; slice < SLICES; slice++)
      if (slice != 4)
        unload_check(layer, slice, builder.column_base[slice], builder.column_count[slice],
                     $sformatf("after the layer slice %0d", slice));
  endtask

  // After a reset pin rises: a load header on router_rx and a read on the ring at once.
  task automatic first_cycle_accesses(input string where);
    logic [1:0] answer;
    logic [31:0] back;
    bit dropped_one;
    int tries;
    u_router.immediate = 1;
    fork
      router_send({command_header(CMD_LOAD, 6, MEM_ACTIVATION, 0, 2), data_beat(64'h3F80_3F80_3F80_3F80, 64'h4000_4000_4000_4000)});
      begin
        tries = 0;
        u_ring.immediate = 1;
        do begin
          ring_packet(OP_READ, 17'd0, REG_ENTRIES, 32'hFFFF_FFFF, answer, back, dropped_one);
          tries++;
          if (!dropped_one && answer != RESP_BUSY && answer != RESP_DONE)
            fail($sformatf("%s: first read after the reset answered %s", where, response_name(answer)));
        end while (answer != RESP_DONE && tries < 100);
        if (answer != RESP_DONE)
          fail($sformatf("%s: no read answered done after the reset", where));
        do
          ring_packet(OP_COLLECT, 17'd0, 0, 32'hFFFF_FFFF, answer, back, dropped_one);
        while (answer == RESP_BUSY);
        if (answer != RESP_DONE || back !== 32'h0)
          fail($sformatf("%s: ENTRIES collect after the reset answered %s with %08h", where,
                         response_name(answer), back));
      end
    join
    if (u_router.accepted_cycle.size() != 2)
      fail($sformatf("%s: load after the reset took %0d of 2 beats (cut by reset %0d)", where,
                     u_router.accepted_cycle.size(), u_router.aborted));
  endtask

  // Ring reset in mid-traffic, then core reset over ten phases of a pending ring write.
  task automatic test_ring_reset();
    sge_layer_model layer;
    sge_layer_builder builder;
    logic [1:0] answer;
    logic [31:0] back;
    bit dropped_one;
    int tries;
    real offset;

    layer = new();
    builder = new_builder();
    random_schedule(layer, builder, 300, 30, 10, 1'b0);
    load_layer(layer, builder, 1'b0);
    wait_link_idle("ring reset");
    layer.run();
    reg_write(REG_ENTRIES, layer.entries);
    reg_write(REG_ROWS, layer.rows);
    u_wgrad.clear();
    reg_write(REG_CONTROL, 1);

    // a read raised before the ring reset is never answered
    ring_packet(OP_READ, 17'd0, REG_ENTRIES, 32'hFFFF_FFFF, answer, back, dropped_one);
    if (answer != RESP_DONE)
      fail($sformatf("read before the ring reset answered %s", response_name(answer)));
    fork
      ring_reset(reset_ns);
      begin
        logic [32:0] sent [$];
        logic [32:0] seen [$];
        wait_ns(2.0);
        sent = {};
        for (int index = 0; index < 2; index++)
          sent.push_back({1'b1, ring_header(OP_NONE, 17'(index + 1), RESP_NONE, 3'd0, index)});
        ring_stream(sent, seen);
      end
    join
    tries = 0;
    u_ring.immediate = 1;
    do begin
      ring_packet(OP_COLLECT, 17'd0, 0, 32'hFFFF_FFFF, answer, back, dropped_one);
      tries++;
      if (!dropped_one && answer == RESP_DONE)
        fail("a read raised before the ring reset was answered after it");
    end while ((dropped_one || answer == RESP_BUSY) && tries < 50);
    if (answer != RESP_ERROR)
      fail($sformatf("collect after the ring reset answered %s", response_name(answer)));
    expect_register(REG_ENTRIES, layer.entries, "ENTRIES after the ring reset");
    wait_beats(layer.entries, 20000, "layer across a ring reset");
    wait_done("layer across a ring reset");
    compare_beats(layer, "layer across a ring reset");
    unload_windows(layer, builder, "layer across a ring reset");

    // Ring reset released at four phases of ring_clk, followed by a read at once or up to three
    // cycles later, so that the node's own reset ends before, inside and after the first packet.
    for (int phase = 0; phase < 4; phase++) begin
      wait_ns(0.4 + phase * 2.3);
      ring_reset(reset_ns + phase * 2.5);
      u_ring.immediate = (phase == 0);
      repeat (phase)
        @(negedge ring_clk);
      tries = 0;
      do begin
        ring_packet(OP_READ, 17'd0, REG_ENTRIES, 32'hFFFF_FFFF, answer, back, dropped_one);
        tries++;
      end while ((dropped_one || answer == RESP_BUSY) && tries < 50);
      if (answer != RESP_DONE)
        fail($sformatf("ring reset phase %0d: first read answered %s", phase, response_name(answer)));
      do
        ring_packet(OP_COLLECT, 17'd0, 0, 32'hFFFF_FFFF, answer, back, dropped_one);
      while (answer == RESP_BUSY);
      if (answer != RESP_DONE || back !== layer.entries)
        fail($sformatf("ring reset phase %0d: collect answered %s with %08h", phase, response_name(answer), back));
    end

    // ten phases of a write that is pending when the core reset arrives
    for (int phase = 0; phase < 10; phase++) begin
      expect_register(REG_ENTRIES, (phase == 0) ? layer.entries : 0, $sformatf("ENTRIES before phase %0d", phase));
      offset = 0.013 + phase * 4.7;
      ring_packet(OP_WRITE, 17'd0, REG_ENTRIES, 32'h100 + phase, answer, back, dropped_one);
      if (answer != RESP_DONE)
        fail($sformatf("phase %0d: write answered %s", phase, response_name(answer)));
      wait_ns(offset);
      rst_n = 1'b0;
      wait_ns(reset_ns);
      rst_n = 1'b1;
      first_cycle_accesses($sformatf("core reset phase %0d", phase));
      wait_ns(200.0);
      expect_register(REG_ENTRIES, 32'h0, $sformatf("ENTRIES after core reset phase %0d", phase));
      ring_packet(OP_COLLECT, 17'd0, 0, 32'hFFFF_FFFF, answer, back, dropped_one);
      if (answer != RESP_ERROR)
        fail($sformatf("phase %0d: collect with nothing pending answered %s", phase, response_name(answer)));
    end
    random_layer_round(120, 20, "layer after the phase sweep");
  endtask

  task automatic test_both_resets();
    sge_layer_model layer;
    sge_layer_builder builder;

    layer = new();
    builder = new_builder();
    random_schedule(layer, builder, 200, 30, 10, 1'b0);
    load_layer(layer, builder, 1'b0);
    wait_link_idle("both resets");
    reg_write(REG_ENTRIES, layer.entries);
    reg_write(REG_ROWS, layer.rows);
    u_wgrad.clear();
    reg_write(REG_CONTROL, 1);
    wait_beats(50, 4000, "both resets");
    both_resets(reset_ns);
    first_cycle_accesses("both resets");
    expect_register(REG_STATUS, 32'h0, "STATUS after both resets");

    layer = new();
    builder = new_builder();
    builder.set_windows(40, 40);
    full_load_schedule(layer, builder, MAX_ENTRIES, ROW_WORDS);
    load_layer(layer, builder, 1'b1);
    run_layer(layer, "full layer after both resets");
    unload_windows(layer, builder, "full layer after both resets");
  endtask

  // ---------------------------------------------------------------------------
  // clocks and run

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase_ns))
      ring_phase_ns = 0.37 + (seed * 3.61) - 9.0 * $floor((seed * 3.61) / 9.0);
    reset_ns = (43.0 * period_ns > 40.0) ? 43.0 * period_ns : 40.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    finish_run($sformatf("watchdog at %0.0f ns in test %s", watchdog_ns, test_name));
  end

  // A random power-up state can pulse a slice's reset register for a cycle or
  // two before the pins' reset arrives, which arms the design's assertions on
  // random state. They are held off until the power-up reset has been held.
  initial begin
    int model_failures;
    $assertoff(0, dut);
    #0.001;
    random = new(seed);
    u_wgrad.random = new(seed * 7 + 3);
    u_router.random = new(seed * 11 + 5);
    $display("BENCH test %s seed %0d period %0.3f ns ring phase %0.3f ns", test_name, seed, period_ns, ring_phase_ns);

    model_failures = self_test();
    if (model_failures != 0)
      fail($sformatf("reference model failed %0d hand-worked cases", model_failures));

    // power-up: both resets, then checking from the first synchronized cycle
    #(200.0);
    $asserton(0, dut);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ns(100.0);
    u_wgrad.checking = 1;
    u_router.checking = 1;
    u_ring.checking = 1;

    case (test_name)
      "workload", "random", "same_column", "arith", "backpressure", "unload", "ring", "core_reset", "ring_reset",
      "both_resets": started = 1;
      default: finish_run($sformatf("unknown test %s", test_name));
    endcase
  end

  // One process for each test, which keeps each one a separate function in the compiled bench.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      wait_cycles(20);
      finish_run("");
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      wait_cycles(20);
      finish_run("");
    end
  end

  initial begin
    wait (started);
    if (test_name == "same_column") begin
      test_same_column();
      wait_cycles(20);
      finish_run("");
    end
  end

  initial begin
    wait (started);
    if (test_name == "arith") begin
      test_arith();
      wait_cycles(20);
      finish_run("");
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      wait_cycles(20);
      finish_run("");
    end
  end

  initial begin
    wait (started);
    if (test_name == "unload") begin
      test_unload();
      wait_cycles(20);
      finish_run("");
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring") begin
      test_ring();
      wait_cycles(20);
      finish_run("");
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      wait_cycles(20);
      finish_run("");
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      wait_cycles(20);
      finish_run("");
    end
  end

  initial begin
    wait (started);
    if (test_name == "both_resets") begin
      test_both_resets();
      wait_cycles(20);
      finish_run("");
    end
  end

endmodule
