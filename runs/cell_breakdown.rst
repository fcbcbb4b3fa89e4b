Cell counts of both levels by kind
==================================

The engine is built from eight hardened slices and a top that holds the
crossbars, the links and the ring. The counts below sort every cell of the
routed top (run T9, layout of commit 076a51d) and of the routed slice (run
S5) by kind. They were made with ``make cell-breakdown``
(``scripts/cell_breakdown.py``) on copies of ``build/topflow/final.def``
(281,248 components) and ``build/slice/final.def`` (72,111 components), with
the slice's abstract LEF for the top.

How cells are sorted
--------------------

Every component of the DEF must meet exactly one rule, or the script fails
and names it. Names are those that synthesis and the flow give, read from
these two DEFs.

==============  ==============================================================
Kind            Rule
==============  ==============================================================
logic           cells that synthesis made (``_<N>_``), logic rebuilt by the
                timing repair (``remap<N>``, its inverters included), and tie
                cells under any name
registers       flip-flop and latch masters (``DFF``, ``SDF``, ``DHL``,
                ``DLL``)
repeaters       buffers and inverters from placement repair and routing
                (``rebuffer``, ``split``, ``wire``, ``max_length``,
                ``load_slew``, and the ``input`` and ``output`` port buffers)
hold buffers    buffers named ``hold<N>``
clock cells     clock gates (``ICG``), tree buffers and inverters (``clkbuf``,
                ``clkload``) and the slice's SRAM clock buffers
                (``*_clk_buffer``, ``*_rclk_buffer``, ``*_wclk_buffer``)
taps            LEF class ``CORE WELLTAP``, the row-end cells included
macros          LEF class ``BLOCK`` (the slice's memories, the top's slices)
fill and decap  LEF class ``CORE SPACER``
==============  ==============================================================

The first five kinds are the placed cells. Taps, macros, fill and decap are
counted apart, so the placed totals leave the taps out. The clock gates count
as clock cells, not registers. As a cross-check, the cells on the clock nets
(``USE CLOCK``), registers and macros apart, must be exactly the clock cells.

Top, run T9
-----------

==============  ========  ============
Kind            Cells     Area (um2)
==============  ========  ============
logic           17,074    1,904.02
registers       12,343    4,636.25
repeaters       24,208    2,213.42
hold buffers    5,400     421.39
clock cells     703       168.85
placed cells    59,728    9,343.93
taps            9,744     284.14
macros          8         110,108.16
fill and decap  211,768   47,581.42
==============  ========  ============

The 703 clock cells are 75 clock gates and 628 tree buffers and inverters on
705 clock nets. The logic holds 885 cells that the timing repair rebuilt.

Slice, run S5
-------------

==============  ========  ============
Kind            Cells     Area (um2)
==============  ========  ============
logic           24,708    2,465.30
registers       4,030     1,469.37
repeaters       5,351     433.24
hold buffers    1,622     129.86
clock cells     162       34.85
placed cells    35,873    4,532.63
taps            1,880     54.82
macros          8         3,591.46
fill and decap  34,350    4,287.83
==============  ========  ============

The 162 clock cells are the root gate, 149 tree buffers and the 12 SRAM clock
buffers, on 163 clock nets. The logic holds 288 tie cells. The macros are
three 256x64 and one 128x64 SRAM and four 128x64 register files.

Both placed totals match the earlier counts, which leave the taps out too:
59,728 for T9 in the run table, and 35,873 for S5 (the flow's 37,753
standard cells less its 1,880 taps). Each kind also agrees with
the flow's own cell type report of the same runs. For example, the top's
repeaters and hold buffers (29,608) are its "timing repair buffers", and the
slice's logic is its combinational cells, inverters and ties
(18,235 + 6,185 + 288).

Against the specification
-------------------------

=============  ============  ===========  ==========
Level          Placed cells  Estimate     SRAMs
=============  ============  ===========  ==========
slice          35,873        36,000       8
top            59,728        26,000       0
all            346,712       about        64
               (8 x 35,873   314,000
               + 59,728)
=============  ============  ===========  ==========

The slice lands within 0.4% of its estimate. The top is 2.3 times its
estimate. It already had 30,426 cells at its first synthesis, 12,343 of them
registers, and the flow then added 24,208 repeaters and 5,400 hold
buffers. That puts the whole engine 10% over the
specification's 314,000 cells (371,496 with the taps). All 64 SRAMs sit in
the slices, eight each. The top's DEF sees each slice as one block, so the
SRAM count in all is the slice's eight times eight, not a count of the merged
layout.

Release layouts (run R5)
------------------------

``make cell-breakdown`` on the layouts of run R5 (slice S5, top T17) gives
these placed cells, with taps, fill and decap left out:

=========  ============  ==========================  ======
Level      Placed cells  Estimate                    SRAMs
=========  ============  ==========================  ======
slice      35,873        36,000                      8
top        58,460        26,000                      0
all        345,444       about 314,000               64
=========  ============  ==========================  ======

The top holds 17,359 logic cells, 12,343 registers, 23,909 repeaters, 4,057
hold buffers and 792 clock cells. Its registers alone are half of its
estimate, and the repeaters of its 2,500 crossbar wires take it to 2.2 times
the estimate, so the whole engine is 10% over.

Slice utilization
-----------------

The same routed slice DEF gives the utilization that ``make
slice-utilization`` holds to 61% to 63%. Cells, taps and macros take
4,532.63 + 54.82 + 3,591.46 = 8,178.91 um2 of a 125.28 by 105.84 um core
(13,259.64 um2), which is 61.68%, the flow's own figure for S5. Without the
taps the cells and macros take 8,124.09 um2, or 61.27%.
