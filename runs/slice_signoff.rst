Slice sign-off on the first routed layout
=========================================

The first clean route of the slice (run 4 of ``slice_route_pin_edge.rst``, at
commit f87b05f with no uncommitted RTL changes) went through the sign-off
command three times: the timing groups at end of life, the same groups with
``-D grade=fresh``, and one whole run at end of life. The flow was then run
again from the netlist with its final scripts, and gave the same DEF and
netlist (identical but for their comment lines), so these verdicts stand for
the layout that ``make slice-final`` builds now.

Timing groups
-------------

All eight groups passed in both grades (slack, electrical, clocks, sdc,
constrained, exceptions, corners, parasitics), in func and shift mode at SS,
TT and FF.

=====================  ============  ============
Figure                 End of life   Fresh
=====================  ============  ============
Setup slack, func SS   +17.3 ps      +63.4 ps
Setup slack, func FF   +213.9 ps     +217.1 ps
Setup slack, shift SS  +3,643 ps     +3,683 ps
Hold slack, SS         +36.6 ps      +36.6 ps
Hold slack, FF         +12.4 ps      +12.4 ps
Clock latency (mean)   254.8 ps      242.8 ps
Clock skew             20.0 ps       19.4 ps
Port register skew     12.5 ps       12.2 ps
Clock slew (TT)        30.4 ps       30.4 ps
=====================  ============  ============

Sign-off's note that paths into and out of the SRAMs rest on their typical
view alone applies to every figure here, so those paths are estimates.

Whole run
---------

The whole run ended in ``SIGNOFF FAIL`` with 23 checks passed. Every
layout check passed: placement, macros, grid, routing (no marker, open or
short), drc, lvs, structure, size, equiv, rtl, crossings, power and ir.
Antenna is not applicable, since the PDK has no antenna rules. The drc deck
ran on 36 of the die's 143 windows, and its 12,200 markers there lie in 12
rules that stock blocks break too, which sign-off does not judge. lvs traced
metal and vias to the cells' pins, with the SRAMs taken as their LEF pins.

=======================  =======================================
Figure                   Value
=======================  =======================================
Static IR drop           0.55% (3.8 mV), against 0.7%
Power (workload)         51.0 mW, of which 44.1 mW in the SRAMs
Cell area                4,532.6 um2, 35,873 placed cells
Utilization              72.5% by sign-off's figure (cells, taps
                         and macros over 11,276 um2 of rows);
                         62% by the flow's (cells and macros over
                         the 13,260 um2 core)
Wire                     164,163 um, 305,308 vias
=======================  =======================================

The checks that failed do not depend on the layout:

* bench (open) and coverage: run ``test=ring_reset,seed=1`` fails on the
  RTL. The ring node drops the header of a frame that arrives in the last
  cycle of its reset. This is already listed in ``tb/pending``.
* mutants: the same run fails with no mutant on, so no mutant was judged.
* gatesim: all 24 runs fail on the synthesized and the final netlist alike.
  From the third random start, the assertion at ``sge_issue_ctrl.sv`` line
  214 fires at time 0, before the bench has asserted the reset. The ring
  reset run fails from every start, as on the RTL.
* record: ``runs/signoff.csv`` has no row for the slice yet, because no run
  was made with ``--record``.

Own checks
----------

``make slice-clock-layers`` lists the 23 clock nets above the last buffer
level. It passed on this layout, with 16 trunk nets on M5 and M6 and 7 local
hops under 5 um between neighbouring cells of the ungated branch and the root
gate. ``make slice-clock-layers-selftest`` moves every M5 wire of the same
DEF to M3, and the check then fails on every trunk net. The placed DEF, which
has no tree, also fails.

``scripts/cell_mix.py`` on the final DEF gave 0% SLVT cells and hold buffers
of 2.87% of cell area (1,622 buffers, 129.9 um2).

Not run
-------

Flat timing of the slice inside the top was not run, and the top's hold into
the slice is therefore unchecked. The FF hold margin of 12.4 ps is meant to
cover it.
