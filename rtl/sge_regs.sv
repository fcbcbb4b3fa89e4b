// Control and status registers behind the ring node.
// An access is one cycle of reg_valid; a read returns reg_rdata in that same
// cycle and a write lands on its closing edge. START is accepted only when no
// layer runs, no router command is served and ENTRIES and ROWS are in range.
module sge_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  // Upper write bits belong to no register field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  input  logic        layer_active,
  input  logic        layer_end,
  input  logic        link_busy,
  input  logic        clock_en,
  input  logic        stall,
  input  logic        last_beat,
  output logic        start,
  output logic [10:0] entries,
  output logic [7:0]  rows
);

  // Register indices
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_ENTRIES = 8'h02;
  localparam logic [7:0] REG_ROWS = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_LAYER_CYCLES = 8'h05;
  localparam logic [7:0] REG_STALL_CYCLES = 8'h06;

  localparam logic [31:0] ID_VALUE = 32'h53474501;

  logic        write_access;
  logic        settings_clk;
  logic        layer_count_clk;
  logic        stall_count_clk;
  logic        entries_in_range;
  logic        rows_in_range;
  logic        done;
  logic        counting;
  logic        start_q;
  logic [31:0] layer_cycles;
  logic [31:0] stall_cycles;

  assign write_access = reg_valid && reg_write;

  // START rules
  assign entries_in_range = (entries != 11'd0) && (entries <= 11'd1024);
  assign rows_in_range = (rows != 8'd0) && (rows <= 8'd128);

  assign start = write_access
              && (reg_addr == REG_CONTROL)
              && reg_wdata[0]
              && !layer_active
              && !link_busy
              && entries_in_range
              && rows_in_range;

  // Layer settings
  // The gated registers keep their own load conditions, so an edge that a
  // gate passes for reset or scan shift does no more than the free-running
  // clock did.
  sge_clock_gate u_settings_gate (
    .clk(clk),
    .enable(rst || (write_access && ((reg_addr == REG_ENTRIES) || (reg_addr == REG_ROWS)))),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      entries <= '0;
      rows <= '0;
    end else if (write_access) begin
      if (reg_addr == REG_ENTRIES) begin
        entries <= reg_wdata[10:0];
      end
      if (reg_addr == REG_ROWS) begin
        rows <= reg_wdata[7:0];
      end
    end
  end

  // DONE flag
  always_ff @(posedge clk) begin
    if (rst || start) begin
      done <= 1'b0;
    end else if (layer_end) begin
      done <= 1'b1;
    end
  end

  // LAYER_CYCLES counts the edges after START up to the one that moves the
  // layer's last beat. The counters are cleared from a register one edge
  // after START, because link_busy reaches start late in the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
    end else if (start) begin
      counting <= 1'b1;
    end else if (last_beat) begin
      counting <= 1'b0;
    end
  end

  sge_clock_gate u_layer_count_gate (
    .clk(clk),
    .enable(rst || start_q || (counting && (layer_cycles != '1))),
    .test_enable(scan_en),
    .gated_clk(layer_count_clk)
  );

  always_ff @(posedge layer_count_clk) begin
    if (rst) begin
      layer_cycles <= '0;
    end else if (start_q) begin
      layer_cycles <= 32'd1;
    end else if (counting && (layer_cycles != '1)) begin
      layer_cycles <= layer_cycles + 1'b1;
    end
  end

  // STALL_CYCLES
  sge_clock_gate u_stall_count_gate (
    .clk(clk),
    .enable(rst || start_q || (stall && (stall_cycles != '1))),
    .test_enable(scan_en),
    .gated_clk(stall_count_clk)
  );

  always_ff @(posedge stall_count_clk) begin
    if (rst || start_q) begin
      stall_cycles <= '0;
    end else if (stall && (stall_cycles != '1)) begin
      stall_cycles <= stall_cycles + 1'b1;
    end
  end

  // Read data
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      REG_ID: reg_rdata = ID_VALUE;
      REG_ENTRIES: reg_rdata[10:0] = entries;
      REG_ROWS: reg_rdata[7:0] = rows;
      REG_STATUS: reg_rdata[3:0] = {clock_en, link_busy, done, layer_active};
      REG_LAYER_CYCLES: reg_rdata = layer_cycles;
      REG_STALL_CYCLES: reg_rdata = stall_cycles;
      default: reg_rdata = '0;
    endcase
  end

endmodule
