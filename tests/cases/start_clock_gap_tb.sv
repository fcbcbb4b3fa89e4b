`timescale 1ns/1ps
// START written on each edge around the end of the clock hold after a router command
module start_clock_gap_tb;

  import sge_model_pkg::*;
  import sge_tb_pkg::*;

  real period_ns = 0.952;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 4.0;
  real reset_ns = 43.0 * 0.952;
  int seed = 1;
  int entries = 24;
  int row_count = 8;

  // Offsets are counted in clk edges from the edge at which the clock hold
  // runs out (the ninth edge after the router header is taken).
  int first_offset = -7;
  int last_offset = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;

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

  // Edge diagnosis
  // Internal signals are sampled just after each falling edge, where they hold
  // what the next rising edge takes. Nothing here drives the design.
  longint falling_edges = 0;
  longint header_edge = -1;
  longint start_header_edge = -1;
  longint start_edge = -1;
  longint write_edge = -1;
  longint hold_end_edge = -1;
  longint ctrl_start_edge = -1;
  bit start_clock_en;
  bit start_clocks_ready;
  bit ctrl_start_gate_open;
  logic [SLICES-1:0] slice_started;

  realtime last_rise = 0.0;
  real write_phase_ns = -1.0;

  always @(posedge clk)
    last_rise = $realtime;

  always @(negedge clk) begin
    falling_edges = falling_edges + 1;
    #0.1;
    if (dut.u_link.header_taken === 1'b1 && header_edge < 0)
      header_edge = falling_edges;
    if (dut.u_regs.write_access === 1'b1)
      write_edge = falling_edges;
    if (dut.u_regs.start === 1'b1) begin
      start_edge = falling_edges;
      start_header_edge = header_edge;
      start_clock_en = dut.u_clock.clock_en;
      start_clocks_ready = dut.u_clock.clocks_ready;
    end
    if (dut.u_clock.clock_en === 1'b1 && dut.u_clock.hold_count == '0 && dut.u_clock.demand === 1'b0)
      hold_end_edge = falling_edges;
    if (dut.ctrl_start === 1'b1) begin
      ctrl_start_edge = falling_edges;
      ctrl_start_gate_open = dut.u_slice0.u_ctrl.clock_en_q;
    end
    if (dut.u_slice0.u_ctrl.start === 1'b1) slice_started[0] = 1'b1;
    if (dut.u_slice1.u_ctrl.start === 1'b1) slice_started[1] = 1'b1;
    if (dut.u_slice2.u_ctrl.start === 1'b1) slice_started[2] = 1'b1;
    if (dut.u_slice3.u_ctrl.start === 1'b1) slice_started[3] = 1'b1;
    if (dut.u_slice4.u_ctrl.start === 1'b1) slice_started[4] = 1'b1;
    if (dut.u_slice5.u_ctrl.start === 1'b1) slice_started[5] = 1'b1;
    if (dut.u_slice6.u_ctrl.start === 1'b1) slice_started[6] = 1'b1;
    if (dut.u_slice7.u_ctrl.start === 1'b1) slice_started[7] = 1'b1;
  end

  // Ring and router calls
  task automatic ring_packet(input logic [1:0] op, input int register, input logic [31:0] data,
                             output logic [1:0] answer);
    u_ring.call_kind = CALL_PACKET;
    u_ring.call_op = op;
    u_ring.call_hop = '0;
    u_ring.call_register = register;
    u_ring.call_data = data;
    u_ring.call_done = 0;
    u_ring.call_pending = 1;
    wait (u_ring.call_done);
    answer = u_ring.result_answer;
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

  task automatic reg_read(input int register, output logic [31:0] value);
    reg_access(OP_READ, register, 32'hFFFF_FFFF, value);
  endtask

  // A read after a write shows that the write has landed.
  task automatic reg_write(input int register, input logic [31:0] value);
    logic [31:0] identity;
    reg_access(OP_WRITE, register, value, identity);
    reg_read(REG_ID, identity);
    if (identity !== ID_VALUE)
      fail($sformatf("ID read %08h", identity));
  endtask

  task automatic router_send(input logic [127:0] beats [$]);
    u_router.send_beats = beats;
    u_router.send_done = 0;
    u_router.send_pending = 1;
    wait (u_router.send_done);
  endtask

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

  // Layer set-up
  function automatic void build_layer(sge_layer_model layer, sge_layer_builder builder);
    int owner_of [SLICES];
    layer.entries = entries;
    layer.rows = row_count;
    builder.set_windows(10, 20);
    builder.layout_all(entries, row_count, 30);
    for (int slot = 0; slot < entries; slot++) begin
      if (slot % 3 == 0)
        builder.permutation(owner_of);
      else
        builder.conflict_group(builder.random.range(2, 8), owner_of);
      for (int slice = 0; slice < SLICES; slice++)
        builder.place(layer, slice, slot, owner_of[slice], builder.window_column(owner_of[slice]),
                      builder.random.bf16_ordinary(), builder.random.chance(10));
    end
    builder.fill_data(layer, 1'b0);
  endfunction

  task automatic load_layer(sge_layer_model layer, sge_layer_builder builder);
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
      for (int row = 0; row < layer.rows; row++)
        words.push_back(layer.outgrad[slice][row]);
      load_words(slice, MEM_OUTGRAD, 0, words);

      words = {};
      for (int offset = 0; offset < 2 * builder.column_count[slice]; offset++)
        words.push_back(layer.accumulator_word(slice, (2 * base + offset) % (2 * COLUMNS)));
      load_words(slice, MEM_ACCUMULATOR, 2 * base, words);
    end
  endtask

  // Clocks off
  task automatic wait_clocks_off(input string where);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while ((status[STATUS_CLOCKS_ON] || status[STATUS_LINK_BUSY] || status[STATUS_RUNNING]) && tries < 50);
    if (status[STATUS_CLOCKS_ON] || status[STATUS_LINK_BUSY] || status[STATUS_RUNNING])
      fail($sformatf("%s: STATUS %08h, clocks never went off", where, status));
  endtask

  // Timed write and header
  // The ring write is sent from a ring_clk falling edge, and the header is put
  // on router_rx at the given clk falling edge after it. The write returns the
  // falling edge, counted from the ring edge, at which the register write was
  // seen in the core domain. Its latency through the ring node's synchronizers
  // moves by several edges with the phase of clk at the ring edge, so every
  // write leaves from a ring edge at the phase of the first one (the two
  // clocks slip by 8 ps every second ring cycle).
  task automatic timed_write(input int register, input logic [31:0] value, input int header_delay,
                             output int write_delay, output logic [1:0] answer);
    longint base;
    real phase;
    logic [127:0] beats [$];
    do begin
      @(negedge ring_clk);
      phase = $realtime - last_rise;
    end while (write_phase_ns >= 0.0 && (phase - write_phase_ns > 0.02 || write_phase_ns - phase > 0.02));
    if (write_phase_ns < 0.0)
      write_phase_ns = phase;
    base = falling_edges;
    write_edge = -1;
    fork
      begin
        u_ring.immediate = 1;
        ring_packet(OP_WRITE, register, value, answer);
      end
      if (header_delay >= 0) begin
        while (falling_edges < base + header_delay)
          @(negedge clk);
        beats = {};
        beats.push_back(command_header(4'd0, 0, 0, 0, 0));
        u_router.immediate = 1;
        router_send(beats);
      end
    join
    while (write_edge < 0 && falling_edges < base + 400)
      @(negedge clk);
    #0.2;
    write_delay = (write_edge < 0) ? -1 : int'(write_edge - base);
  endtask

  // Outcome of one START
  int offsets_run [$];
  int offsets_failed [$];
  int void_trials = 0;

  task automatic trial(input int target, input int write_latency, output int offset, output bit hung);
    sge_layer_model layer;
    sge_layer_builder builder;
    logic [1:0] answer;
    logic [31:0] status;
    int write_delay;
    int waited;
    int shown;
    int errors_before;
    string outcome;
    logic [127:0] beats [$];
    logic [127:0] expected;

    errors_before = failures;
    hung = 0;
    offset = 9999;

    layer = new();
    builder = new(random);
    build_layer(layer, builder);
    load_layer(layer, builder);
    reg_write(REG_ENTRIES, entries);
    reg_write(REG_ROWS, row_count);
    wait_clocks_off($sformatf("offset %0d", target));
    layer.run();
    u_wgrad.clear();

    // START against the hold
    header_edge = -1;
    start_edge = -1;
    hold_end_edge = -1;
    ctrl_start_edge = -1;
    slice_started = '0;
    timed_write(REG_CONTROL, 32'h1, write_latency - 9 - target, write_delay, answer);
    if (answer == RESP_DONE && start_edge < 0 && write_edge == header_edge) begin
      reg_read(REG_STATUS, status);
      $display("GAP offset %+0d: START ignored, written while the router command was taken (STATUS %08h)",
               int'(write_edge - header_edge) - 9, status);
      if (status[STATUS_RUNNING])
        fail($sformatf("offset %0d: a START written with the router header started a layer", target));
      return;
    end
    if (answer != RESP_DONE || start_edge < 0 || header_edge < 0) begin
      $display("GAP target %0d: START not taken (answer %s, write at %0d, header at %0d, start at %0d)", target,
               response_name(answer), write_edge, header_edge, start_edge);
      void_trials++;
      return;
    end
    offset = int'(start_edge - header_edge) - 9;
    if (start_header_edge < 0)
      $display("GAP offset %+0d: START came first, so the router header waited for the layer", offset);

    // Run to DONE
    waited = 0;
    while (u_wgrad.beats.size() < entries && waited < 60 * entries + 2000) begin
      @(posedge clk);
      waited++;
    end
    hung = (u_wgrad.beats.size() < entries);
    $display("GAP offset %+0d: START edge %0d, header edge %0d, hold end edge %0d, clock_en %b clocks_ready %b at START",
             offset, start_edge, header_edge, hold_end_edge, start_clock_en, start_clocks_ready);
    $display("GAP offset %+0d: ctrl_start edge %0d with slice 0 gate %s, slices started %b, %0d of %0d beats",
             offset, ctrl_start_edge, ctrl_start_gate_open ? "open" : "shut", slice_started,
             u_wgrad.beats.size(), entries);
    if (slice_started != '1)
      fail($sformatf("offset %0d: slices %b never took ctrl_start", offset, ~slice_started));
    if (hung) begin
      fail($sformatf("offset %0d: %0d of %0d wgrad beats after %0d cycles", offset, u_wgrad.beats.size(), entries,
                     waited));
      reg_read(REG_STATUS, status);
      $display("GAP offset %+0d: STATUS %08h", offset, status);
    end else begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_DONE] || status[STATUS_RUNNING])
        fail($sformatf("offset %0d: STATUS %08h after the last beat", offset, status));
      if (u_wgrad.beats.size() != layer.beats.size())
        fail($sformatf("offset %0d: %0d wgrad beats, expected %0d", offset, u_wgrad.beats.size(),
                       layer.beats.size()));
      for (int slot = 0; slot < layer.beats.size() && slot < u_wgrad.beats.size(); slot++)
        if (u_wgrad.beats[slot] !== layer.beats[slot])
          fail($sformatf("offset %0d: wgrad slot %0d %064h keep %08h, expected %064h keep %08h", offset, slot,
                         u_wgrad.beats[slot].data, u_wgrad.beats[slot].keep, layer.beats[slot].data,
                         layer.beats[slot].keep));

      // Accumulator windows
      shown = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        u_router.clear();
        beats = {};
        beats.push_back(command_header(CMD_UNLOAD, slice, 0, builder.column_base[slice], builder.column_count[slice]));
        router_send(beats);
        waited = 0;
        while (u_router.rows.size() < builder.column_count[slice] && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        if (u_router.rows.size() != builder.column_count[slice])
          fail($sformatf("offset %0d: slice %0d returned %0d of %0d rows", offset, slice, u_router.rows.size(),
                         builder.column_count[slice]));
        for (int row = 0; row < u_router.rows.size(); row++) begin
          expected = layer.accumulator_row(slice, (builder.column_base[slice] + row) % COLUMNS);
          if (u_router.rows[row] !== expected && shown < 4) begin
            fail($sformatf("offset %0d: slice %0d column %0d accumulator %032h, expected %032h", offset, slice,
                           (builder.column_base[slice] + row) % COLUMNS, u_router.rows[row], expected));
            shown++;
          end
        end
      end
    end

    outcome = (failures == errors_before) ? "runs" : (hung ? "FAULT, layer hangs" : "FAULT");
    $display("GAP offset %+0d: %s", offset, outcome);
    offsets_run.push_back(offset);
    if (failures != errors_before)
      offsets_failed.push_back(offset);

    // A hung layer keeps RUNNING for ever, so a core reset clears it.
    if (hung) begin
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      #(reset_ns);
      rst_n = 1'b1;
      #(100.0);
    end
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  initial begin
    #(400000.0);
    $error("START GAP FAIL: watchdog");
    $finish;
  end

  // Sweep
  initial begin
    logic [1:0] answer;
    int write_latency;
    int offset;
    bit hung;
    bit exact_reached;

    $assertoff(0, dut);
    #0.001;
    random = new(seed);
    $display("GAP seed %0d period %0.3f ns ring phase %0.3f ns, header set for target offsets %0d to %0d", seed, period_ns, ring_phase_ns,
             first_offset, last_offset);

    #(200.0);
    $asserton(0, dut);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(100.0);
    u_wgrad.checking = 1;
    u_router.checking = 1;
    u_ring.checking = 1;

    // Write latency from the ring edge, with no header
    timed_write(REG_ROWS, 32'd1, -1, write_latency, answer);
    if (answer != RESP_DONE || write_latency < 0)
      fail($sformatf("calibration write answered %s, seen at %0d", response_name(answer), write_latency));
    $display("GAP ring write seen %0d clk falling edges after the ring edge", write_latency);

    for (int target = first_offset; target <= last_offset; target++)
      trial(target, write_latency, offset, hung);

    exact_reached = 0;
    foreach (offsets_run[index])
      if (offsets_run[index] == 0)
        exact_reached = 1;

    $write("GAP offsets run");
    foreach (offsets_run[index])
      $write(" %0d", offsets_run[index]);
    $write("\nGAP offsets failed");
    foreach (offsets_failed[index])
      $write(" %0d", offsets_failed[index]);
    $write("\n");
    if (!exact_reached)
      fail("no START landed on the edge at which the hold runs out");
    if (void_trials != 0)
      fail($sformatf("%0d START writes were not taken", void_trials));
    if (failures == 0) begin
      $display("START GAP PASS");
    end else begin
      $error("START GAP FAIL: %s (%0d errors)", first_failure, failures);
    end
    $finish;
  end

endmodule
