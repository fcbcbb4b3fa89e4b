Top: spine height from the first global route
=============================================

The spine carries every request and gather bus along the die, about 1,600
wires at a cut inside either end column. With only M4 and M6 for long
horizontal wires (36.5 tracks a micron together) and half of them planned
for the buses, the spine needs at least 90 um. The first floorplan used
exactly that, which made the die 1.69:1, and the global route of the placed
top (slices as blocks, run T1) reported 1,124 tracks over capacity, most of
them at the spine centre where the group queue and the crossbars meet.

The die must be 1.6:1 anyway, so the floorplan now raises the spine until the
die reaches that ratio: 107.19 um, for a die of 529.90 x 331.29 um with
4.05 um channels. The next global route (run T2) had no hard overflow. 17
gcell edges exceed the derated capacity by one track each, all with free
tracks left. M4 is 29% used and M6 24%, and the fullest gcell (94%) lies near
the spine centre at (286, 217) um.

Placement guides that pulled the crossbar registers under their slices made
the pre-repair slack worse (-470 and -372 ps, against -138 ps unguided, on a
provisional slice view), so the placer's own result was kept.

========================  ============  ============
Figure                    90 um spine   107 um spine
========================  ============  ============
Die ratio                 1.69          1.60
Tracks over capacity      1,124         17 (derated)
Hard overflow             yes           0
========================  ============  ============

The congestion map is not committed; ``flow/sge_top/congestion.tcl`` and
``images.tcl`` draw it from the placed database. Detailed routing of the top
has not been run.
