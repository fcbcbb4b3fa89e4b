Slice clock tree: SRAM clock pins
=================================

The slice tree is built with the seven SRAMs taken off the clock net
(``flow/sge_slice/cts_pre.tcl``) and joined to the register tree afterwards
(``flow/sge_slice/cts_post.tcl``), so that they are clocked with the registers
around them instead of on a macro tree of their own. These runs were made at
commit d324257 on the placed database of that netlist, and the figures come
from ``flow/sge_slice/report_clock.tcl`` at SS, end of life, with placement
estimates.

First try
---------

Each of the twelve SRAM clock pins was connected to the leaf net whose buffer
lay closest. The tree builder itself reported a clean tree (latency 262 to
269 ps, skew 6 ps, largest register slew 44 ps), but the leaves that took the
regfiles' two clock pins went far over the clock transition limit::

    u_owner.request_data[60]$_DFF_P_/CLK   60.00  130.59  -70.59 (VIOLATED)
    u_owner.u_loop.g_sample[3].aligned_q[21]$_DFF_P_/CLK   60.00  129.08  -69.08 (VIOLATED)

Each SRAM clock pin is 25 fF, and the nearest leaf buffer was up to 23.6 um
away, so a leaf sized for its 30 registers now drove twice its load. Its
registers came up to 40 ps late, and the insertion figure followed them.

Fix
---

The SRAM pins no longer share a leaf. A buffer is created next to the nearest
leaf buffer's input net and placed in the row space just off the pin edge.
With one BUFx12f for both pins of a regfile the slew was still 75 to 77 ps
(50 fF), so every pin now has its own BUFx12f of the leaf buffer's threshold.

Figures
-------

=====================================  ===========  ============  ============
SS, end of life, placement estimates   Shared leaf  One buffer    One buffer
                                                    per SRAM      per pin
=====================================  ===========  ============  ============
Insertion, latest late (ps)            345.5        315.3         318.5
Insertion, nominal (ps)                302.9        276.3         278.8
Register latency spread, nominal (ps)  40.8         13.6          16.1
Port registers, largest offset (ps)    24.5         6.9           8.1
Clock transition violations            over 100     4 (75-77 ps)  0
Hold buffers after the tree            1312         1088          1092
=====================================  ===========  ============  ============

The two ungated registers (``u_ctrl.rst`` and ``u_ctrl.clock_en_q``) were
balanced against the gated branch by the tree builder itself, within 2.2 ps
of the gated port registers' mean in every run, so no delay had to be added
by hand.

The nominal insertion of 278.8 ps left only 1.2 ps against the 280 ps
budget, but that was an estimate before routing. On the routed layout of
commit f87b05f (run 4 of ``slice_route_pin_edge.rst``), with extracted wires,
the same report gives:

======================================  ============  ============
Routed, end of life                     SS            FF
======================================  ============  ============
Insertion, latest late (ps)             304.5         156.0
Insertion, nominal (ps)                 266.3         145.1
Register latency spread, nominal (ps)   20.3          18.4
Ungated registers, from port mean (ps)  -0.4          -8.3
Port registers, largest offset (ps)     8.6           8.3
======================================  ============  ============

The nominal 266.3 ps is within the 280 ps budget, and the derated 304.5 ps
within its 324 ps share (280 x 1.157) of the 613 ps.
