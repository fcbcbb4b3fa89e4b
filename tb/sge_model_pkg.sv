`timescale 1ns/1ps
// Transaction-level reference model of a layer: replay, arrival order, pairing and arithmetic
package sge_model_pkg;

  localparam int SLICES = 8;
  localparam int MAX_ENTRIES = 1024;
  localparam int ROW_WORDS = 128;
  localparam int COLUMNS = 256;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
  } wgrad_beat_t;

  // index entry fields
  function automatic logic [31:0] make_entry(input logic [15:0] weight, input int owner, input int column,
                                             input bit row_first, input bit is_null);
    logic [31:0] entry;
    entry = '0;
    entry[15:0] = weight;
    entry[18:16] = 3'(owner);
    entry[26:19] = 8'(column);
    entry[27] = row_first;
    entry[28] = is_null;
    return entry;
  endfunction

  function automatic logic [15:0] entry_weight(input logic [31:0] entry);
    return entry[15:0];
  endfunction

  function automatic int entry_owner(input logic [31:0] entry);
    return int'(entry[18:16]);
  endfunction

  function automatic int entry_column(input logic [31:0] entry);
    return int'(entry[26:19]);
  endfunction

  function automatic bit entry_row_first(input logic [31:0] entry);
    return entry[27];
  endfunction

  function automatic bit entry_null(input logic [31:0] entry);
    return entry[28];
  endfunction

  // BF16 times BF16 into FP32
  function automatic logic [31:0] bf16_mul(input logic [15:0] a, input logic [15:0] b); /*verilator no_inline_task*/
    logic sign;
    logic a_nan, b_nan, a_inf, b_inf, a_zero, b_zero;
    logic [15:0] product;
    logic [22:0] fraction;
    int exponent;

    sign = a[15] ^ b[15];
    a_nan = (a[14:7] == 8'hFF) && (a[6:0] != 0);
    b_nan = (b[14:7] == 8'hFF) && (b[6:0] != 0);
    a_inf = (a[14:7] == 8'hFF) && (a[6:0] == 0);
    b_inf = (b[14:7] == 8'hFF) && (b[6:0] == 0);
    a_zero = (a[14:7] == 8'h00);
    b_zero = (b[14:7] == 8'h00);

    if (a_nan || b_nan)
      return CANONICAL_NAN;
    if ((a_inf && b_zero) || (b_inf && a_zero))
      return CANONICAL_NAN;
    if (a_inf || b_inf)
      return {sign, 8'hFF, 23'd0};
    if (a_zero || b_zero)
      return {sign, 31'd0};

    product = 16'({1'b1, a[6:0]}) * 16'({1'b1, b[6:0]});
    exponent = int'(a[14:7]) + int'(b[14:7]) - 127;
    if (product[15]) begin
      exponent = exponent + 1;
      fraction = {product[14:0], 8'd0};
    end else begin
      fraction = {product[13:0], 9'd0};
    end

    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    if (exponent <= 0)
      return {sign, 31'd0};
    return {sign, 8'(exponent), fraction};
  endfunction

  // FP32 sum, round to nearest even, flush to zero
  // The larger operand is shifted up onto the smaller one's exponent, so the sum is exact
  // before the one rounding step. Past 40 bits of alignment the smaller operand is under
  // a quarter of the larger one's last place and can't change the rounded result.
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b); /*verilator no_inline_task*/
    logic a_nan, b_nan, a_inf, b_inf, a_zero, b_zero;
    logic sign;
    logic [31:0] bigger, smaller;
    logic [71:0] magnitude_bigger, magnitude_smaller, magnitude, kept, rest, half;
    int distance, top, shift, exponent;

    a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 0);
    b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 0);
    a_inf = (a[30:23] == 8'hFF) && (a[22:0] == 0);
    b_inf = (b[30:23] == 8'hFF) && (b[22:0] == 0);
    a_zero = (a[30:23] == 8'h00);
    b_zero = (b[30:23] == 8'h00);

    if (a_nan || b_nan)
      return CANONICAL_NAN;
    if (a_inf && b_inf)
      return (a[31] == b[31]) ? a : CANONICAL_NAN;
    if (a_inf)
      return a;
    if (b_inf)
      return b;
    if (a_zero && b_zero)
      return {a[31] & b[31], 31'd0};
    if (a_zero)
      return b;
    if (b_zero)
      return a;

    if (a[30:0] >= b[30:0]) begin
      bigger = a;
      smaller = b;
    end else begin
      bigger = b;
      smaller = a;
    end
    distance = int'(bigger[30:23]) - int'(smaller[30:23]);
    if (distance > 40)
      return bigger;

    magnitude_bigger = 72'({1'b1, bigger[22:0]}) << distance;
    magnitude_smaller = 72'({1'b1, smaller[22:0]});
    sign = bigger[31];
    if (bigger[31] == smaller[31])
      magnitude = magnitude_bigger + magnitude_smaller;
    else
      magnitude = magnitude_bigger - magnitude_smaller;
    if (magnitude == 0)
      return 32'd0;

    top = 71;
    while (!magnitude[top])
      top = top - 1;
    shift = top - 23;
    exponent = shift + int'(smaller[30:23]);
    if (exponent < 1)
      return {sign, 31'd0};

    if (shift <= 0) begin
      kept = magnitude << (-shift);
    end else begin
      kept = magnitude >> shift;
      rest = magnitude & ((72'd1 << shift) - 72'd1);
      half = 72'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 72'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        exponent = exponent + 1;
      end
    end

    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, 8'(exponent), kept[22:0]};
  endfunction

  // weight gradient of one entry
  function automatic logic [31:0] weight_gradient(input logic [63:0] outgrad_row, input logic [63:0] activation_row); /*verilator no_inline_task*/
    logic [31:0] products [4];
    for (int sample = 0; sample < 4; sample++)
      products[sample] = bf16_mul(outgrad_row[16*sample +: 16], activation_row[16*sample +: 16]);
    return fp32_add(fp32_add(products[0], products[1]), fp32_add(products[2], products[3]));
  endfunction

  class sge_layer_model;

    // host-loaded state
    logic [31:0] index_list [SLICES][MAX_ENTRIES];
    logic [63:0] activation [SLICES][COLUMNS];
    logic [63:0] outgrad [SLICES][ROW_WORDS];
    logic [31:0] accumulator [SLICES][COLUMNS][4];
    int entries;
    int rows;

    // results of run()
    wgrad_beat_t beats [$];
    int nonzeros;

    // arrivals at each owner, in arrival order
    int arrival_column [SLICES][$];
    logic [31:0] arrival_product [SLICES][$];

    function new();
      entries = 1;
      rows = 1;
      nonzeros = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int entry = 0; entry < MAX_ENTRIES; entry++)
          index_list[slice][entry] = make_entry(16'h0, 0, 0, 1'b1, 1'b1);
        for (int column = 0; column < COLUMNS; column++) begin
          activation[slice][column] = '0;
          for (int sample = 0; sample < 4; sample++)
            accumulator[slice][column][sample] = '0;
        end
        for (int row = 0; row < ROW_WORDS; row++)
          outgrad[slice][row] = '0;
      end
    endfunction

    // one 64-bit word of a memory, as the router link loads it
    function logic [63:0] index_word(input int slice, input int address);
      return {index_list[slice][2*address + 1], index_list[slice][2*address]};
    endfunction

    function logic [63:0] accumulator_word(input int slice, input int address);
      int column;
      int half;
      column = address / 2;
      half = address % 2;
      return {accumulator[slice][column][2*half + 1], accumulator[slice][column][2*half]};
    endfunction

    function logic [127:0] accumulator_row(input int slice, input int column);
      return {accumulator[slice][column][3], accumulator[slice][column][2],
              accumulator[slice][column][1], accumulator[slice][column][0]};
    endfunction

    function void clear_row(input int slice, input int column);
      for (int sample = 0; sample < 4; sample++)
        accumulator[slice][column][sample] = '0;
    endfunction

    // Replay every slice backwards, one slot per group, and collect each owner's arrivals.
    function void replay();
      int row [SLICES];
      int entry;
      logic [31:0] current;
      logic [255:0] data;
      logic [31:0] keep;
      logic [63:0] grad_row;
      int owner;
      int column;
      wgrad_beat_t beat;

      beats = {};
      nonzeros = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        row[slice] = (rows - 1) % ROW_WORDS;
        arrival_column[slice] = {};
        arrival_product[slice] = {};
      end

      for (int slot = 0; slot < entries; slot++) begin
        entry = entries - 1 - slot;
        data = '0;
        keep = '0;
        for (int slice = 0; slice < SLICES; slice++) begin
          current = index_list[slice][entry];
          grad_row = outgrad[slice][row[slice]];
          if (!entry_null(current)) begin
            owner = entry_owner(current);
            column = entry_column(current);
            data[32*slice +: 32] = weight_gradient(grad_row, activation[owner][column]);
            keep[4*slice +: 4] = 4'hF;
            nonzeros = nonzeros + 1;
            arrival_column[owner].push_back(column);
            for (int sample = 0; sample < 4; sample++)
              arrival_product[owner].push_back(bf16_mul(entry_weight(current), grad_row[16*sample +: 16]));
          end
          if (entry_row_first(current))
            row[slice] = (row[slice] + ROW_WORDS - 1) % ROW_WORDS;
        end
        beat.data = data;
        beat.keep = keep;
        beat.last = (slot == entries - 1);
        beats.push_back(beat);
      end
    endfunction

    // Pair consecutive same-column arrivals and add them into the accumulators.
    function void accumulate();
      int held_column;
      logic [31:0] held [4];
      logic [31:0] product;
      int column;

      for (int owner = 0; owner < SLICES; owner++) begin
        held_column = -1;
        for (int arrival = 0; arrival < arrival_column[owner].size(); arrival++) begin
          column = arrival_column[owner][arrival];
          if (held_column == column) begin
            for (int sample = 0; sample < 4; sample++) begin
              product = arrival_product[owner][4*arrival + sample];
              accumulator[owner][column][sample] =
                fp32_add(accumulator[owner][column][sample], fp32_add(held[sample], product));
            end
            held_column = -1;
          end else begin
            if (held_column >= 0) begin
              for (int sample = 0; sample < 4; sample++)
                accumulator[owner][held_column][sample] =
                  fp32_add(accumulator[owner][held_column][sample], held[sample]);
            end
            held_column = column;
            for (int sample = 0; sample < 4; sample++)
              held[sample] = arrival_product[owner][4*arrival + sample];
          end
        end

        // drain ends the last run
        if (held_column >= 0) begin
          for (int sample = 0; sample < 4; sample++)
            accumulator[owner][held_column][sample] =
              fp32_add(accumulator[owner][held_column][sample], held[sample]);
        end
      end
    endfunction

    function void run();
      replay();
      accumulate();
    endfunction

  endclass

  // Hand-worked cases from the specification's arithmetic and accumulation rules.
  // Returns the number of mismatches and prints each one.
  function automatic int self_test();
    int failures;
    logic [31:0] seen;
    sge_layer_model layer;
    logic [15:0] one;
    logic [15:0] tiny;

    failures = 0;

    // products
    seen = bf16_mul(16'h7F00, 16'h7F00);
    if (seen !== 32'h7F80_0000) begin failures++; $display("MODEL 7F00*7F00 gave %h", seen); end
    seen = bf16_mul(16'h0D80, 16'h0D80);
    if (seen !== 32'h0000_0000) begin failures++; $display("MODEL 0D80*0D80 gave %h", seen); end
    seen = bf16_mul(16'h4040, 16'hC040);
    if (seen !== 32'hC110_0000) begin failures++; $display("MODEL 3*-3 gave %h", seen); end
    seen = bf16_mul(16'h00C0, 16'h3F40);
    if (seen !== 32'h0090_0000) begin failures++; $display("MODEL carry into exponent 1 gave %h", seen); end
    seen = bf16_mul(16'h00C0, 16'h3F00);
    if (seen !== 32'h0000_0000) begin failures++; $display("MODEL exponent 0 gave %h", seen); end
    seen = bf16_mul(16'h7F40, 16'h3F40);
    if (seen !== 32'h7F10_0000) begin failures++; $display("MODEL exponent 254 gave %h", seen); end
    seen = bf16_mul(16'h7F40, 16'hBFC0);
    if (seen !== 32'hFF80_0000) begin failures++; $display("MODEL carry into 255 gave %h", seen); end
    seen = bf16_mul(16'h7F80, 16'h8000);
    if (seen !== CANONICAL_NAN) begin failures++; $display("MODEL inf*-0 gave %h", seen); end
    seen = bf16_mul(16'h7F80, 16'h0001);
    if (seen !== CANONICAL_NAN) begin failures++; $display("MODEL inf*subnormal gave %h", seen); end
    seen = bf16_mul(16'hFF80, 16'h3F80);
    if (seen !== 32'hFF80_0000) begin failures++; $display("MODEL -inf*1 gave %h", seen); end
    seen = bf16_mul(16'h8000, 16'h4000);
    if (seen !== 32'h8000_0000) begin failures++; $display("MODEL -0*2 gave %h", seen); end
    seen = bf16_mul(16'h7FC1, 16'h0000);
    if (seen !== CANONICAL_NAN) begin failures++; $display("MODEL nan*0 gave %h", seen); end

    // sums
    seen = fp32_add(32'h3F80_0000, 32'h3380_0000);
    if (seen !== 32'h3F80_0000) begin failures++; $display("MODEL 1+2^-24 gave %h", seen); end
    seen = fp32_add(32'h3F80_0001, 32'h3380_0000);
    if (seen !== 32'h3F80_0002) begin failures++; $display("MODEL odd tie gave %h", seen); end
    seen = fp32_add(32'h3F80_0000, 32'h33C0_0000);
    if (seen !== 32'h3F80_0001) begin failures++; $display("MODEL 1+0.75ulp gave %h", seen); end
    seen = fp32_add(32'h7F7F_FFFF, 32'h7300_0000);
    if (seen !== 32'h7F80_0000) begin failures++; $display("MODEL overflow tie gave %h", seen); end
    seen = fp32_add(32'h7F7F_FFFF, 32'h72FF_FFFF);
    if (seen !== 32'h7F7F_FFFF) begin failures++; $display("MODEL below overflow tie gave %h", seen); end
    seen = fp32_add(32'h0080_0000, 32'h8080_0001);
    if (seen !== 32'h8000_0000) begin failures++; $display("MODEL negative underflow gave %h", seen); end
    seen = fp32_add(32'h0080_0001, 32'h8080_0000);
    if (seen !== 32'h0000_0000) begin failures++; $display("MODEL positive underflow gave %h", seen); end
    seen = fp32_add(32'h4120_0000, 32'hC120_0000);
    if (seen !== 32'h0000_0000) begin failures++; $display("MODEL x-x gave %h", seen); end
    seen = fp32_add(32'h8000_0000, 32'h8000_0000);
    if (seen !== 32'h8000_0000) begin failures++; $display("MODEL -0+-0 gave %h", seen); end
    seen = fp32_add(32'h8000_0000, 32'h0000_0001);
    if (seen !== 32'h0000_0000) begin failures++; $display("MODEL -0+subnormal gave %h", seen); end
    seen = fp32_add(32'h8000_0001, 32'hBF80_0000);
    if (seen !== 32'hBF80_0000) begin failures++; $display("MODEL subnormal+-1 gave %h", seen); end
    seen = fp32_add(32'h7F80_0000, 32'hFF80_0000);
    if (seen !== CANONICAL_NAN) begin failures++; $display("MODEL inf-inf gave %h", seen); end
    seen = fp32_add(32'hFF80_0000, 32'h7F7F_FFFF);
    if (seen !== 32'hFF80_0000) begin failures++; $display("MODEL -inf+max gave %h", seen); end
    seen = fp32_add(32'hFFC0_1234, 32'h3F80_0000);
    if (seen !== CANONICAL_NAN) begin failures++; $display("MODEL nan+1 gave %h", seen); end
    seen = fp32_add(32'h3F80_0000, 32'hBF7F_FFFF);
    if (seen !== 32'h3380_0000) begin failures++; $display("MODEL cancellation gave %h", seen); end
    seen = fp32_add(32'h4B80_0000, 32'h3F80_0000);
    if (seen !== 32'h4B80_0000) begin failures++; $display("MODEL 2^24+1 gave %h", seen); end
    seen = fp32_add(32'h4B80_0000, 32'h3FC0_0000);
    if (seen !== 32'h4B80_0001) begin failures++; $display("MODEL 2^24+1.5 gave %h", seen); end

    // Arrivals to columns 5, 5, 5, 9, 5 at owner 2, every product 2^-24, accumulators at 1.0.
    // Paired, column 5 ends at ((1 + 2^-23) + 2^-24) + 2^-24 = 0x3F800002; unpaired it would stay 1.0.
    layer = new();
    layer.entries = 5;
    layer.rows = 1;
    one = 16'h3F80;
    tiny = 16'h3380;
    layer.outgrad[0][0] = {one, one, one, one};
    layer.index_list[0][4] = make_entry(tiny, 2, 5, 1'b0, 1'b0);
    layer.index_list[0][3] = make_entry(tiny, 2, 5, 1'b0, 1'b0);
    layer.index_list[0][2] = make_entry(tiny, 2, 5, 1'b0, 1'b0);
    layer.index_list[0][1] = make_entry(tiny, 2, 9, 1'b0, 1'b0);
    layer.index_list[0][0] = make_entry(tiny, 2, 5, 1'b1, 1'b0);
    for (int sample = 0; sample < 4; sample++) begin
      layer.accumulator[2][5][sample] = 32'h3F80_0000;
      layer.accumulator[2][9][sample] = 32'h3F80_0000;
    end
    layer.run();
    if (layer.accumulator[2][5][0] !== 32'h3F80_0002) begin
      failures++;
      $display("MODEL pairing example column 5 gave %h", layer.accumulator[2][5][0]);
    end
    if (layer.accumulator[2][9][3] !== 32'h3F80_0000) begin
      failures++;
      $display("MODEL pairing example column 9 gave %h", layer.accumulator[2][9][3]);
    end
    if (layer.beats.size() != 5 || !layer.beats[4].last || layer.beats[0].keep !== 32'h0000_000F) begin
      failures++;
      $display("MODEL pairing example beats wrong");
    end

    // The same arrivals split over two requesters in one group keep requester order.
    layer = new();
    layer.entries = 2;
    layer.rows = 1;
    layer.outgrad[3][0] = {one, one, one, one};
    layer.outgrad[6][0] = {one, one, one, one};
    layer.index_list[3][1] = make_entry(tiny, 0, 7, 1'b0, 1'b0);
    layer.index_list[6][1] = make_entry(tiny, 0, 7, 1'b0, 1'b0);
    layer.index_list[3][0] = make_entry(tiny, 0, 7, 1'b1, 1'b0);
    layer.index_list[6][0] = make_entry(16'h0, 0, 0, 1'b1, 1'b1);
    for (int sample = 0; sample < 4; sample++)
      layer.accumulator[0][7][sample] = 32'h3F80_0000;
    layer.run();
    if (layer.accumulator[0][7][1] !== 32'h3F80_0002 || layer.beats[1].keep !== 32'h0000_F000) begin
      failures++;
      $display("MODEL group order example gave %h", layer.accumulator[0][7][1]);
    end

    return failures;
  endfunction

endpackage
