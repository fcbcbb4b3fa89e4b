Top: supply grid for the slices' current
=========================================

The top's grid failed its drop limit on run T6 (4.51% VDD, 4.73% VSS against
1.8%) once each slice drew the 51.0 mW of its own sign-off. Two things were
found behind that figure, and the grid was then laid out again around the
way that sign-off's analysis feeds a slice.

Memory power
------------

The slice's sign-off adds the specification's IR figures for the memories
(2.0, 1.2 and 1.8 mW per 256x64, 128x64 and 1R1W macro) to what their
Liberty views already draw on the workload, so its 51.0 mW holds 44.1 mW of
memory power, of which 29.7 mW is Liberty's (``power/instances.tsv`` of the
slice's run: 2.5 mW for each 256x64 and 128x64, 4.9 mW for each 1R1W). The
specification fixes the memories at 14.4 mW a slice for the drop analysis,
so the top now counts each slice at its standard cells' 6.9 mW plus those
14.4 mW, 21.3 mW in all (``[power.macro_mw]`` of the top's configuration).
The slice's own drop still counts the larger figure and passes with it
(0.55%). With that power the T6 grid, rebuilt on this machine, read:

=======  ==========  ==========
Net      T6 grid     Limit
=======  ==========  ==========
VDD      1.89%       1.8%
VSS      1.98%       1.8%
=======  ==========  ==========

(``signoff run --only power,ir`` on the rebuilt T6, 181 mW in all.)

Where the drop was
------------------

The analysis writes each wire piece's current (``ir/VDD.current.csv``). In
u_slice5, the worst slice, every one of the 20 VDD pin straps had a node at
x = 199.224 um, the slice's centre line, and nowhere else between the V6
arrays: the analysis takes the slice's current there, 1.5 mA a pin. The
nearest M7 strap stood 3.5 um away (5.4 um over slices 2 and 6), so the
0.288 um pin strap (1.32 ohm/um) carried the current to it:

========================  ==========  ==========  =========
Row y = 276.663 um        x from      x to        Current
========================  ==========  ==========  =========
pin strap                 195.75      199.224     0.94 mA
pin strap                 199.224     206.55      0.64 mA
========================  ==========  ==========  =========

That is about 4 mV of the 13.2 mV. The rest was the way sideways to the bump
columns: from a slice's centre line the current reaches the VDD columns (at
25 um plus multiples of 50 um) only on M8, and at 1.6 um every 12.5 um for
each net M8 held 13.8 um of metal over a slice's 108 um. The slices in the
second and third columns of the die lie 24 to 26 um from the nearest columns
of one net, and they were the worst.

The grid of T9
--------------

=======================  ===========================  ===========================
Layer                    T6                           T9
=======================  ===========================  ===========================
M7                       pairs every 10.8 um          a pair over each slice's
                                                      centre line, VDD 0.31 um
                                                      west and VSS 0.31 um east,
                                                      then every 10.953 um (a
                                                      twelfth of the slice pitch)
M8                       1.6 um, 12.5 um pitch        1.6 um, 5.28 um pitch,
                                                      1.04 um apart
M9 under each pad        three of 1.6 um              four of 1.8 um, 4.2 um
                                                      apart
M2-to-M7 stacks          default cut pitch            ``-cut_pitch {0.34 0.08}``
=======================  ===========================  ===========================

M8 carries 2.4 times the metal for each net, and the centre pair takes each
pin's current straight into its V6 array. pdngen dropped every second M9 strap
when they stood 1.04 or 1.7 um apart (six and five to a pad), without a
message, so the four straps keep 2.4 um between them.

Run T8 had the same grid with the earlier M9 straps, and its sign-off drop
stopped at once: the feed points in the configuration still named the T6
straps (``power.sources: ['M9', 30.0, 19.0] lies on no wire of VDD``). The
points are now written from the routed DEF (``make
build/topflow/power_sources.toml``) and ``make power-sources-check`` holds
the configuration to them; it fails when one point is moved off its strap.

Result
------

=========================  ===========  ===========
Figure                     T6 grid      T9
=========================  ===========  ===========
Drop, VDD                  1.89%        0.88%
Drop, VSS                  1.98%        0.75%
Routed setup, SS EOL       +13.7 ps     +16.9 ps
Routed hold, FF            +12.8 ps     +13.5 ps
Router markers             0            0
=========================  ===========  ===========

The drop figures come from ``signoff run --only power,ir`` with the
specification's memory power, the routed figures from ``make
top-routed-check``. Flat timing over both levels on T9 passes (setup
+6.3 ps at SS end of life, hold +12.9 ps at FF, insertion 609.6 ps, spread
64.5 ps).

The sum with the slice's own drop is 0.55% + 0.88% = 1.43% on VDD, against
2.5%. With the T9 grid the drop at the top passes its 1.8% with about half
to spare, so the rows for the top's drop and the summed drop left
``signoff/pending``.
