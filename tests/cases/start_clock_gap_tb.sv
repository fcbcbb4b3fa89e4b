`timescale 1ns/1ps
// Commands, a layer's end and a ring reset stepped one clk edge at a time around the end of the clock hold
module start_clock_gap_tb;

  import sge_model_pkg::*;
  import sge_tb_pkg::*;

  real period_ns = 0.952;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 4.0;
  real reset_ns = 43.0 * 0.952;
  real ring_reset_ns = 50.0;
  int seed = 1;
  int entries = 24;
  int row_count = 8;
  string only_case = "";

  // Offsets count clk edges from the edge at which the clock hold runs out,
  // the ninth edge after the last one that took a demand (a router header, a
  // router command or the last cycle of a layer).
  localparam int HOLD_EDGES = 9;
  localparam int FIRST_OFFSET = -8;
  localparam int LAST_OFFSET = 3;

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

  // Edge log
  // Internal signals are sampled just after each falling edge, where they hold
  // what the next rising edge takes, and serve only to name the edge on which a
  // command was taken. Edge n is the rising edge after falling edge n. Nothing
  // here drives the design or decides a result.
  longint falling_edges = 0;
  longint demand_edge = -1;
  longint write_edge = -1;
  longint start_edge = -1;
  longint start_hold_edge = -1;
  longint header_edge = -1;
  longint command_edge = -1;
  longint command_hold_edge = -1;
  longint done_edge = -1;
  longint ctrl_start_edge = -1;
  bit start_clock_en;
  bit start_clocks_ready;
  logic [SLICES-1:0] slice_started;

  realtime last_rise = 0.0;
  real write_phase_ns = -1.0;

  always @(posedge clk)
    last_rise = $realtime;

  always @(negedge clk) begin
    falling_edges = falling_edges + 1;
    #0.1;
    if (dut.u_regs.write_access === 1'b1)
      write_edge = falling_edges;
    if (dut.u_regs.start === 1'b1) begin
      start_edge = falling_edges;
      start_hold_edge = demand_edge;
      start_clock_en = dut.u_clock.clock_en;
      start_clocks_ready = dut.u_clock.clocks_ready;
    end
    if (dut.u_link.header_taken === 1'b1) begin
      header_edge = falling_edges;
      if (dut.u_link.header_command == CMD_LOAD || dut.u_link.header_command == CMD_UNLOAD) begin
        command_edge = falling_edges;
        command_hold_edge = demand_edge;
      end
    end
    if (dut.u_issue.layer_end === 1'b1)
      done_edge = falling_edges;
    if (dut.u_clock.demand === 1'b1)
      demand_edge = falling_edges;
    if (dut.ctrl_start === 1'b1)
      ctrl_start_edge = falling_edges;
    slice_started |= {dut.u_slice7.u_ctrl.start === 1'b1, dut.u_slice6.u_ctrl.start === 1'b1,
                      dut.u_slice5.u_ctrl.start === 1'b1, dut.u_slice4.u_ctrl.start === 1'b1,
                      dut.u_slice3.u_ctrl.start === 1'b1, dut.u_slice2.u_ctrl.start === 1'b1,
                      dut.u_slice1.u_ctrl.start === 1'b1, dut.u_slice0.u_ctrl.start === 1'b1};
  end

  // Slice port check
  // A ctrl_start or request at a slice's port needs ctrl_clock_en at that port
  // high on each of the four edges before the one that takes it.
  logic [SLICES-1:0] port_clock_en;
  logic [SLICES-1:0] port_start;
  logic [SLICES-1:0] port_request;
  logic [3:0] clock_en_history [SLICES];
  int port_faults = 0;
  string port_fault_first = "";

  assign port_clock_en = {dut.u_slice7.ctrl_clock_en, dut.u_slice6.ctrl_clock_en, dut.u_slice5.ctrl_clock_en,
                          dut.u_slice4.ctrl_clock_en, dut.u_slice3.ctrl_clock_en, dut.u_slice2.ctrl_clock_en,
                          dut.u_slice1.ctrl_clock_en, dut.u_slice0.ctrl_clock_en};
  assign port_start = {dut.u_slice7.ctrl_start, dut.u_slice6.ctrl_start, dut.u_slice5.ctrl_start,
                       dut.u_slice4.ctrl_start, dut.u_slice3.ctrl_start, dut.u_slice2.ctrl_start,
                       dut.u_slice1.ctrl_start, dut.u_slice0.ctrl_start};
  assign port_request = {dut.u_slice7.req_in_valid, dut.u_slice6.req_in_valid, dut.u_slice5.req_in_valid,
                         dut.u_slice4.req_in_valid, dut.u_slice3.req_in_valid, dut.u_slice2.req_in_valid,
                         dut.u_slice1.req_in_valid, dut.u_slice0.req_in_valid};

  always @(negedge clk) begin
    #0.1;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (rst_n && (port_start[slice] === 1'b1 || port_request[slice] === 1'b1) && clock_en_history[slice] != 4'hF) begin
        if (port_fault_first == "")
          port_fault_first = $sformatf("slice %0d took %s at edge %0d with ctrl_clock_en %b on the four edges before (oldest first)",
                                       slice, port_start[slice] === 1'b1 ? "ctrl_start" : "a request",
                                       falling_edges, clock_en_history[slice]);
        port_faults++;
      end
      clock_en_history[slice] = rst_n ? {clock_en_history[slice][2:0], port_clock_en[slice] === 1'b1} : 4'h0;
    end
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

  // Unload rows and wait for all of them on router_tx
  task automatic unload_rows(input int slice, input int column, input int count, output logic [127:0] rows [$]);
    logic [127:0] beats [$];
    int waited;
    u_router.clear();
    beats = {};
    beats.push_back(command_header(CMD_UNLOAD, slice, 0, column, count));
    router_send(beats);
    waited = 0;
    while (u_router.rows.size() < count && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    rows = u_router.rows;
  endtask

  // Edge timing
  // Falling edge n, just after it, so that a beat driven now is taken at edge n
  task automatic at_edge(input longint target_edge, input string where);
    #0.01;
    if (falling_edges > target_edge)
      fail($sformatf("%s: edge %0d already passed (now %0d)", where, target_edge, falling_edges));
    while (falling_edges < target_edge) begin
      @(negedge clk);
      #0.01;
    end
  endtask

  // A one-beat packet with an unused command, which the link takes and drops
  task automatic send_hold_header();
    logic [127:0] beats [$];
    beats = {};
    beats.push_back(command_header(4'd0, 0, 0, 0, 0));
    u_router.immediate = 1;
    router_send(beats);
  endtask

  // The ring write's latency into the core moves by several edges with the
  // phase of clk at the ring edge, so every timed write leaves from a ring edge
  // at the phase of the first one (the two clocks slip by 8 ps every second ring
  // cycle).
  task automatic ring_edge_at_phase(output longint base);
    real phase;
    do begin
      @(negedge ring_clk);
      phase = $realtime - last_rise;
    end while (write_phase_ns >= 0.0 && (phase - write_phase_ns > 0.02 || write_phase_ns - phase > 0.02));
    if (write_phase_ns < 0.0)
      write_phase_ns = phase;
    base = falling_edges;
  endtask

  task automatic ring_write_after(input int ring_cycles, input int register, input logic [31:0] value,
                                  output logic [1:0] answer);
    repeat (ring_cycles) @(negedge ring_clk);
    u_ring.immediate = 1;
    ring_packet(OP_WRITE, register, value, answer);
  endtask

  // Falling edges from the reference ring edge to the edge that takes the write
  task automatic calibrate_write(input int ring_cycles, output int latency);
    longint base;
    logic [1:0] answer;
    ring_edge_at_phase(base);
    write_edge = -1;
    ring_write_after(ring_cycles, REG_ROWS, row_count, answer);
    while (write_edge < 0 && falling_edges < base + 400)
      @(negedge clk);
    #0.2;
    latency = (answer == RESP_DONE && write_edge >= 0) ? int'(write_edge - base) : -1;
    if (latency < 0)
      fail($sformatf("calibration write after %0d ring cycles answered %s, never seen", ring_cycles,
                     response_name(answer)));
    $display("GAP ring write %0d ring cycles after the reference edge is taken %0d clk edges after it", ring_cycles,
             latency);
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

  // A fresh layer loaded with the clocks off. A layer source of its own seed
  // gives the same layer every time.
  task automatic prepare_layer(input string where, input sge_random source, output sge_layer_model layer,
                               output sge_layer_builder builder);
    layer = new();
    builder = new(source);
    build_layer(layer, builder);
    load_layer(layer, builder);
    reg_write(REG_ENTRIES, entries);
    reg_write(REG_ROWS, row_count);
    wait_clocks_off(where);
    u_wgrad.clear();
  endtask

  // Layer outcome
  // Waits for the beats of `runs` runs of the layer, then checks STATUS, every
  // beat against the model and every slice's accumulator window.
  task automatic check_layer(input string where, sge_layer_model layer, sge_layer_builder builder, input int runs,
                             output bit hung);
    logic [31:0] status;
    logic [127:0] rows [$];
    logic [127:0] expected;
    int waited;
    int shown;
    int slot;

    waited = 0;
    while (u_wgrad.beats.size() < runs * entries && waited < runs * (60 * entries + 2000)) begin
      @(posedge clk);
      waited++;
    end
    hung = (u_wgrad.beats.size() < runs * entries);
    reg_read(REG_STATUS, status);
    if (hung) begin
      fail($sformatf("%s: %0d of %0d wgrad beats after %0d cycles, STATUS %08h", where, u_wgrad.beats.size(),
                     runs * entries, waited, status));
      return;
    end
    if (!status[STATUS_DONE] || status[STATUS_RUNNING])
      fail($sformatf("%s: STATUS %08h after the last beat", where, status));
    if (u_wgrad.beats.size() != runs * layer.beats.size())
      fail($sformatf("%s: %0d wgrad beats, expected %0d", where, u_wgrad.beats.size(), runs * layer.beats.size()));
    for (int index = 0; index < u_wgrad.beats.size() && index < runs * layer.beats.size(); index++) begin
      slot = index % layer.beats.size();
      if (u_wgrad.beats[index] !== layer.beats[slot])
        fail($sformatf("%s: wgrad beat %0d %064h keep %08h, expected %064h keep %08h", where, index,
                       u_wgrad.beats[index].data, u_wgrad.beats[index].keep, layer.beats[slot].data,
                       layer.beats[slot].keep));
    end

    // Accumulator windows
    shown = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      unload_rows(slice, builder.column_base[slice], builder.column_count[slice], rows);
      if (rows.size() != builder.column_count[slice])
        fail($sformatf("%s: slice %0d returned %0d of %0d rows", where, slice, rows.size(),
                       builder.column_count[slice]));
      for (int row = 0; row < rows.size(); row++) begin
        expected = layer.accumulator_row(slice, (builder.column_base[slice] + row) % COLUMNS);
        if (rows[row] !== expected && shown < 4) begin
          fail($sformatf("%s: slice %0d column %0d accumulator %032h, expected %032h", where, slice,
                         (builder.column_base[slice] + row) % COLUMNS, rows[row], expected));
          shown++;
        end
      end
      // The unload cleared the window, as the model's next run must see it.
      for (int row = 0; row < builder.column_count[slice]; row++)
        layer.clear_row(slice, (builder.column_base[slice] + row) % COLUMNS);
    end
  endtask

  // A hung layer keeps RUNNING for ever, so a core reset clears it.
  task automatic core_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    #(100.0);
  endtask

  // Results
  // One line per case and step, "GAP RESULT <case> <step> pass|FAIL: <outcome>".
  string case_names [$];
  string case_failures [string];
  int case_trials [string];
  int step_reached [string][int];
  int total_trials = 0;
  int failed_trials = 0;

  function automatic string step_name(input string name, input int step);
    return (name == "after-done") ? $sformatf("done%+0d", step) : $sformatf("%+0d", step);
  endfunction

  function automatic void record(input string name, input int step, input int errors_before, input int faults_before,
                                 input string outcome);
    bit failed;
    if (port_faults != faults_before)
      fail($sformatf("%s %s: %0d slice port faults, first: %s", name, step_name(name, step), port_faults - faults_before,
                     port_fault_first));
    failed = (failures != errors_before);
    $display("GAP RESULT %s %s %s: %s", name, step_name(name, step), failed ? "FAIL" : "pass", outcome);
    step_reached[name][step] = 1;
    case_trials[name] = case_trials[name] + 1;
    total_trials++;
    if (failed) begin
      case_failures[name] = {case_failures[name], " ", step_name(name, step)};
      failed_trials++;
    end
  endfunction

  function automatic bit case_enabled(input string name);
    case_names.push_back(name);
    case_failures[name] = "";
    case_trials[name] = 0;
    return only_case == "" || only_case == name;
  endfunction

  function automatic string hang_or_mismatch(input int errors_before, input bit hung, input string good);
    if (failures == errors_before)
      return good;
    return hung ? "layer hangs" : "mismatch";
  endfunction

  // START through the ring against the hold of a router header
  int write_latency;

  task automatic start_trial(input int target, input bit ring_reset);
    string name;
    sge_layer_model layer;
    sge_layer_builder builder;
    logic [1:0] answer;
    logic [31:0] status;
    longint base;
    int errors_before;
    int faults_before;
    int offset;
    int waited;
    bit hung;
    string outcome;

    name = ring_reset ? "ring-reset" : "start";
    prepare_layer($sformatf("%s %+0d", name, target), random, layer, builder);
    errors_before = failures;
    faults_before = port_faults;
    port_fault_first = "";
    header_edge = -1;
    start_edge = -1;
    ctrl_start_edge = -1;
    slice_started = '0;

    // START against the hold, and with ring_reset the ring reset on the same edge
    ring_edge_at_phase(base);
    write_edge = -1;
    fork
      ring_write_after(0, REG_CONTROL, 32'h1, answer);
      begin
        at_edge(base + write_latency - HOLD_EDGES - target, name);
        send_hold_header();
      end
      if (ring_reset) begin
        at_edge(base + write_latency, name);
        ring_rst_n = 1'b0;
        #(ring_reset_ns);
        ring_rst_n = 1'b1;
        repeat (3) @(negedge ring_clk);
      end
    join
    while (write_edge < 0 && falling_edges < base + 400)
      @(negedge clk);
    #0.2;
    // A ring reset may lose the write, never perform it twice.
    if (ring_reset && start_edge < 0) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_RUNNING] || u_wgrad.beats.size() != 0)
        fail($sformatf("%s %+0d: START lost, yet STATUS %08h and %0d beats", name, target, status,
                       u_wgrad.beats.size()));
      u_wgrad.clear();
      reg_write(REG_CONTROL, 32'h1);
      layer.run();
      check_layer($sformatf("%s %+0d following layer", name, target), layer, builder, 1, hung);
      record(name, target, errors_before, faults_before,
             hang_or_mismatch(errors_before, hung, "START lost in the ring reset, following layer matches"));
      if (hung)
        core_reset();
      return;
    end
    if (answer != RESP_DONE || start_edge < 0) begin
      fail($sformatf("%s %+0d: START not taken (answer %s, write edge %0d, header edge %0d)", name, target,
                     response_name(answer), write_edge, header_edge));
      record(name, target, errors_before, faults_before, "START not taken");
      return;
    end
    offset = int'(start_edge - start_hold_edge) - HOLD_EDGES;
    $display("GAP %s %+0d: START edge %0d, hold from edge %0d, clock_en %b clocks_ready %b at START", name, offset,
             start_edge, start_hold_edge, start_clock_en, start_clocks_ready);

    layer.run();
    check_layer($sformatf("%s %+0d", name, offset), layer, builder, 1, hung);
    $display("GAP %s %+0d: ctrl_start edge %0d, slices started %b, %0d of %0d beats", name, offset, ctrl_start_edge,
             slice_started, u_wgrad.beats.size(), entries);
    outcome = hang_or_mismatch(errors_before, hung, "layer ran, beats and accumulators match");

    // Recovery after the ring reset: a following layer through the ring
    if (ring_reset && !hung) begin
      u_wgrad.clear();
      reg_write(REG_CONTROL, 32'h1);
      layer.run();
      check_layer($sformatf("%s %+0d following layer", name, offset), layer, builder, 1, hung);
      if (failures == errors_before)
        outcome = {outcome, ", following layer matches"};
      else
        outcome = hung ? "following layer hangs" : "following layer mismatch";
    end
    record(name, offset, errors_before, faults_before, outcome);
    if (hung)
      core_reset();
  endtask

  // Load or unload on the router link against the hold of a router header
  task automatic command_trial(input int target, input bit unload);
    string name;
    logic [63:0] words [$];
    logic [127:0] beats [$];
    logic [127:0] rows [$];
    int slice;
    int column;
    int count;
    int errors_before;
    int faults_before;
    int offset;
    longint hold_edge;
    longint taken_edge;
    longint taken_hold_edge;

    name = unload ? "unload" : "load";
    slice = (target - FIRST_OFFSET) % SLICES;
    column = 40 + 8 * (target - FIRST_OFFSET);
    count = 4;
    words = {};
    for (int index = 0; index < 2 * count; index++)
      words.push_back({random.next(), random.next()});
    if (unload)
      load_words(slice, MEM_ACCUMULATOR, 2 * column, words);
    wait_clocks_off($sformatf("%s %+0d", name, target));
    errors_before = failures;
    faults_before = port_faults;
    port_fault_first = "";
    command_edge = -1;

    // Command against the hold
    at_edge(falling_edges + 1, name);
    hold_edge = falling_edges;
    send_hold_header();
    at_edge(hold_edge + HOLD_EDGES + target, name);
    if (unload) begin
      u_router.immediate = 1;
      unload_rows(slice, column, count, rows);
      taken_edge = command_edge;
      taken_hold_edge = command_hold_edge;
    end else begin
      beats = {};
      beats.push_back(command_header(CMD_LOAD, slice, MEM_ACCUMULATOR, 2 * column, 2 * count));
      for (int index = 0; index < 2 * count; index += 2)
        beats.push_back({words[index + 1], words[index]});
      u_router.immediate = 1;
      router_send(beats);
      taken_edge = command_edge;
      taken_hold_edge = command_hold_edge;
      unload_rows(slice, column, count, rows);
    end
    offset = (taken_edge < 0) ? 9999 : int'(taken_edge - taken_hold_edge) - HOLD_EDGES;
    $display("GAP %s %+0d: command edge %0d, hold from edge %0d, slice %0d column %0d", name, offset, taken_edge,
             taken_hold_edge, slice, column);

    if (rows.size() != count)
      fail($sformatf("%s %+0d: %0d of %0d rows returned", name, offset, rows.size(), count));
    for (int row = 0; row < rows.size(); row++)
      if (rows[row] !== {words[2 * row + 1], words[2 * row]})
        fail($sformatf("%s %+0d: row %0d %032h, expected %032h", name, offset, row, rows[row],
                       {words[2 * row + 1], words[2 * row]}));
    record(name, offset, errors_before, faults_before,
           (failures == errors_before) ? (unload ? "rows read back match the load" : "words written read back")
                                       : "mismatch");
    if (rows.size() != count)
      core_reset();
  endtask

  // Layer end
  // A layer stalled on wgrad_tready ends a fixed number of edges after tready
  // rises, so tready places the end of the layer, and so the start of its hold,
  // on a chosen edge. The same layer (own seed) is used every time.
  localparam int LAYER_SEED = 7;
  int layer_end_edges = -1;
  int layer_ring_cycles = 0;
  int layer_write_latency = -1;

  task automatic stall_layer(input string where, output sge_layer_model layer, output sge_layer_builder builder);
    sge_random source;
    source = new(LAYER_SEED);
    prepare_layer(where, source, layer, builder);
    u_wgrad.ready_mode = READY_LOW;
    reg_write(REG_CONTROL, 32'h1);
    layer.run();
    repeat (400) @(posedge clk);
  endtask

  // tready rises at falling edge n, so the beat it lets go moves at edge n
  task automatic release_at(input longint target_edge, input string where);
    at_edge(target_edge - 1, where);
    u_wgrad.ready_mode = READY_HIGH;
  endtask

  task automatic calibrate_layer_end();
    sge_layer_model layer;
    sge_layer_builder builder;
    longint release_edge;
    bit hung;
    int errors_before;
    errors_before = failures;
    stall_layer("layer-end calibration", layer, builder);
    release_edge = falling_edges + 2;
    done_edge = -1;
    release_at(release_edge, "layer-end calibration");
    check_layer("layer-end calibration", layer, builder, 1, hung);
    if (hung)
      core_reset();
    layer_end_edges = (done_edge < 0) ? -1 : int'(done_edge - release_edge);
    if (layer_end_edges < 0 || failures != errors_before) begin
      fail("layer-end calibration: the stalled layer did not end cleanly");
      layer_end_edges = -1;
      return;
    end
    // The START must be able to land three edges after the hold, with tready
    // released after the reference ring edge.
    layer_ring_cycles = 0;
    while (write_latency + layer_ring_cycles * 10 < layer_end_edges + HOLD_EDGES + LAST_OFFSET + 4)
      layer_ring_cycles++;
    calibrate_write(layer_ring_cycles, layer_write_latency);
    $display("GAP layer end %0d edges after tready rises, START written %0d ring cycles after the reference edge",
             layer_end_edges, layer_ring_cycles);
  endtask

  // START written against the end of a stalled layer, stepped from the end of
  // its hold (layer-end) or from the edge that raised DONE (after-done)
  task automatic layer_start_trial(input int target, input bit from_done);
    string name;
    sge_layer_model layer;
    sge_layer_builder builder;
    logic [1:0] answer;
    logic [31:0] status;
    longint base;
    longint release_edge;
    int errors_before;
    int faults_before;
    int step;
    int hold_target;
    int waited;
    bit hung;
    bit ignored;
    string outcome;

    name = from_done ? "after-done" : "layer-end";
    hold_target = from_done ? target - HOLD_EDGES : target;
    stall_layer($sformatf("%s %+0d", name, target), layer, builder);
    errors_before = failures;
    faults_before = port_faults;
    port_fault_first = "";
    start_edge = -1;
    done_edge = -1;
    ctrl_start_edge = -1;
    slice_started = '0;

    // Layer end and START
    ring_edge_at_phase(base);
    write_edge = -1;
    release_edge = base + layer_write_latency - layer_end_edges - HOLD_EDGES - hold_target;
    fork
      ring_write_after(layer_ring_cycles, REG_CONTROL, 32'h1, answer);
      release_at(release_edge, name);
    join
    while (write_edge < 0 && falling_edges < base + 400)
      @(negedge clk);
    #0.2;
    if (answer != RESP_DONE || write_edge < 0 || done_edge < 0) begin
      fail($sformatf("%s %+0d: write answered %s, write edge %0d, DONE edge %0d", name, target,
                     response_name(answer), write_edge, done_edge));
      record(name, target, errors_before, faults_before, "START write or layer end not seen");
      u_wgrad.ready_mode = READY_HIGH;
      core_reset();
      return;
    end
    step = from_done ? int'(write_edge - done_edge) : int'(write_edge - done_edge) - HOLD_EDGES;
    ignored = (start_edge < 0);
    if (ignored)
      $display("GAP %s %s: write edge %0d, DONE edge %0d, START ignored", name, step_name(name, step), write_edge,
               done_edge);
    else
      $display("GAP %s %s: write edge %0d, DONE edge %0d, START taken, clock_en %b clocks_ready %b at START", name,
               step_name(name, step), write_edge, done_edge, start_clock_en, start_clocks_ready);

    // A START written while the layer still runs is ignored.
    if (write_edge <= done_edge) begin
      if (!ignored)
        fail($sformatf("%s %s: a START written while the layer ran was taken", name, step_name(name, step)));
      waited = 0;
      while (waited < 400) begin
        @(posedge clk);
        waited++;
      end
      reg_read(REG_STATUS, status);
      if (u_wgrad.beats.size() != entries || status[STATUS_RUNNING] || !status[STATUS_DONE])
        fail($sformatf("%s %s: %0d beats and STATUS %08h after a START written during the layer", name,
                       step_name(name, step), u_wgrad.beats.size(), status));
      check_layer($sformatf("%s %s", name, step_name(name, step)), layer, builder, 1, hung);
      outcome = hang_or_mismatch(errors_before, hung, "START ignored, layer ended once and matches");
    end else begin
      layer.run();
      check_layer($sformatf("%s %s", name, step_name(name, step)), layer, builder, 2, hung);
      $display("GAP %s %s: ctrl_start edge %0d, slices started %b, %0d of %0d beats", name, step_name(name, step),
               ctrl_start_edge, slice_started, u_wgrad.beats.size(), 2 * entries);
      outcome = hang_or_mismatch(errors_before, hung, "second layer ran, beats and accumulators match");
    end
    record(name, step, errors_before, faults_before, outcome);
    if (hung)
      core_reset();
  endtask

  // Load against the hold that follows the end of a stalled layer
  task automatic layer_load_trial(input int target);
    sge_layer_model layer;
    sge_layer_builder builder;
    logic [63:0] words [$];
    logic [127:0] beats [$];
    logic [127:0] rows [$];
    longint release_edge;
    int errors_before;
    int faults_before;
    int offset;
    int column;
    bit hung;

    stall_layer($sformatf("layer-end-load %+0d", target), layer, builder);
    errors_before = failures;
    faults_before = port_faults;
    port_fault_first = "";
    command_edge = -1;
    done_edge = -1;

    // Four rows outside slice 0's window
    column = (builder.column_base[0] + 128) % COLUMNS;
    words = {};
    for (int index = 0; index < 8; index++)
      words.push_back({random.next(), random.next()});
    beats = {};
    beats.push_back(command_header(CMD_LOAD, 0, MEM_ACCUMULATOR, 2 * column, 8));
    for (int index = 0; index < 8; index += 2)
      beats.push_back({words[index + 1], words[index]});

    release_edge = falling_edges + 2;
    release_at(release_edge, "layer-end-load");
    at_edge(release_edge + layer_end_edges + HOLD_EDGES + target, "layer-end-load");
    u_router.immediate = 1;
    router_send(beats);
    offset = (command_edge < 0) ? 9999 : int'(command_edge - command_hold_edge) - HOLD_EDGES;
    $display("GAP layer-end-load %+0d: command edge %0d, hold from edge %0d, DONE edge %0d", offset, command_edge,
             command_hold_edge, done_edge);

    check_layer($sformatf("layer-end-load %+0d", offset), layer, builder, 1, hung);
    if (!hung) begin
      unload_rows(0, column, 4, rows);
      if (rows.size() != 4)
        fail($sformatf("layer-end-load %+0d: %0d of 4 rows returned", offset, rows.size()));
      for (int row = 0; row < rows.size(); row++)
        if (rows[row] !== {words[2 * row + 1], words[2 * row]})
          fail($sformatf("layer-end-load %+0d: row %0d %032h, expected %032h", offset, row, rows[row],
                         {words[2 * row + 1], words[2 * row]}));
    end
    record("layer-end-load", offset, errors_before, faults_before,
           hang_or_mismatch(errors_before, hung, "layer and the words written read back match"));
    if (hung)
      core_reset();
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("case=%s", only_case));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  initial begin
    #(3000000.0);
    $error("START GAP FAIL: watchdog");
    $finish;
  end

  // Sweep
  initial begin
    string missing;

    $assertoff(0, dut);
    #0.001;
    random = new(seed);
    $display("GAP seed %0d period %0.3f ns ring phase %0.3f ns, offsets %0d to %0d%s", seed, period_ns, ring_phase_ns,
             FIRST_OFFSET, LAST_OFFSET, only_case == "" ? "" : {", case ", only_case});

    #(200.0);
    $asserton(0, dut);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(100.0);
    u_wgrad.checking = 1;
    u_router.checking = 1;
    u_ring.checking = 1;

    calibrate_write(0, write_latency);

    if (case_enabled("start"))
      for (int target = FIRST_OFFSET; target <= LAST_OFFSET; target++)
        start_trial(target, 0);
    if (case_enabled("load"))
      for (int target = FIRST_OFFSET; target <= LAST_OFFSET; target++)
        command_trial(target, 0);
    if (case_enabled("unload"))
      for (int target = FIRST_OFFSET; target <= LAST_OFFSET; target++)
        command_trial(target, 1);
    if (only_case == "" || only_case == "layer-end" || only_case == "layer-end-load" || only_case == "after-done")
      calibrate_layer_end();
    if (case_enabled("layer-end") && layer_end_edges >= 0)
      for (int target = FIRST_OFFSET; target <= LAST_OFFSET; target++)
        layer_start_trial(target, 0);
    if (case_enabled("layer-end-load") && layer_end_edges >= 0)
      for (int target = FIRST_OFFSET; target <= LAST_OFFSET; target++)
        layer_load_trial(target);
    if (case_enabled("after-done") && layer_end_edges >= 0)
      for (int target = -1; target <= 4; target++)
        layer_start_trial(target, 1);
    if (case_enabled("ring-reset"))
      for (int target = FIRST_OFFSET; target <= LAST_OFFSET; target++)
        start_trial(target, 1);

    // Every step reached
    foreach (case_names[index]) begin
      string name;
      int first;
      int last;
      name = case_names[index];
      if (only_case != "" && only_case != name)
        continue;
      first = (name == "after-done") ? -1 : FIRST_OFFSET;
      last = (name == "after-done") ? 4 : LAST_OFFSET;
      missing = "";
      for (int step = first; step <= last; step++)
        if (!step_reached[name].exists(step))
          missing = {missing, " ", step_name(name, step)};
      if (missing != "")
        fail($sformatf("%s: no trial landed on%s", name, missing));
      $display("GAP CASE %s trials %0d failed%s", name, case_trials[name],
               case_failures[name] == "" ? " none" : case_failures[name]);
    end

    if (failures == 0) begin
      $display("GAP SUMMARY PASS: %0d trials, none failed, %0.1f us simulated", total_trials, $realtime / 1000.0);
    end else begin
      $display("GAP SUMMARY FAIL: %0d of %0d trials failed, %0d errors, %0.1f us simulated", failed_trials, total_trials,
               failures, $realtime / 1000.0);
      $error("START GAP FAIL: %s (%0d errors)", first_failure, failures);
    end
    $finish;
  end

endmodule
