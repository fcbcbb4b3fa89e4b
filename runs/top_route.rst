Top: from the first route to a clean one
=========================================

The first complete top (run T4, commit ac71bc2) routed with no router marker
and met setup and hold, but two of the project's targets and one sign-off
check failed. Each was traced to its cause before the next run.

Hold buffers
------------

The cell-mix check counted 20,345 hold buffers, 15.6% of the top's cell area
against the limit of 7%. Their loads told the story: 9,300 of them ended on
scan inputs (SI). The chains had been stitched by location after global
placement, so two neighbours on a chain often hung on branches that part near
the root of a 600 ps tree. A shift path between them then carries most of the
late-early derate spread at the fast corner (about 40 ps), which hold repair
paid for with two buffers a flop.

``flow/sge_top/scan_reorder.tcl`` now runs first in the tree step: each chain
keeps its flops but runs through them leaf buffer by leaf buffer, in a
serpentine over the leaves' centres. Buffers that placement had put on the
old chain wires are removed, and the new wires repaired. Run T5 (commit
0f652de) then needed 4,430 hold buffers, 4.68% of cell area.

Slew at the slice scan ports
----------------------------

Sign-off's electrical check found 45 pins over the 100 ps slew limit at SS
(worst 130.2 ps at the port buffer of ``scan_in[6]``). The top's ports of
the slice chains sit on the die edge straight across from each slice's scan
pins on its far edge, but the 4 um between the slice and the die edge had no
rows, so every buffer on those nets was placed in the spine, 110 um away, and
the wire ran there and back.

Two tries did not hold: joining port and slice pin with no cell at all left
hold at the slice scan inputs 10.5 ps short at FF, and moving the ports into
the channels between slices left wires of up to 115 um from a slice's far
pins, with slews up to 142 ps even on M6. The core now reaches to within two
rows of the north and south die edges, while the slices keep their 4.05 um
from the edge, so the edge channels hold 1.5 um of rows along every slice. The
port buffers and hold delays sit next to the pins there. Run T5 had no slew
or capacitance miss.

Clock trunk layers
------------------

``make top-clock-layers`` found 61 of the 265 clock nets above the last
buffer level with wire off M6 and M7, up to 25 um on M4 and M5, mostly behind
the top's clock gates. A hook before global routing now keeps every such net
to M6 and M7 (``flow/sge_top/clock_layers.tcl``). Run T6 (commit 3e40e10) has
one net left with 0.7 um off the trunk layers, which is the pin access of a
single leaf buffer, against the check's allowance of 0.6 um for its two pins.
It stands in ``signoff/pending``.

=====================================  =========  =========  =========
Figure (router's view after the ECO)   T4         T5         T6
=====================================  =========  =========  =========
Setup slack, SS end of life            +12.7 ps   +31.4 ps   +13.7 ps
Hold slack, FF                         +15.1 ps   +12.9 ps   +12.8 ps
Router markers                         0          0          0
Hold buffers, share of cell area       15.6%      4.68%      see T6
Slew misses (sign-off, SS)             45         0          0
Trunk nets off M6 and M7               not run    61         1
=====================================  =========  =========  =========

Global routing left 16 to 53 gcell edges over the derated capacity, each by
one track and each with free tracks, in every run; the tightest gcell lies at
the spine centre where the group queue and both crossbars meet.
