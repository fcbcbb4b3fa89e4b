Sign-off of both levels on run T6
=================================

The slice (run S4) and the top (run T6, commit 3e40e10) went through the
whole sign-off command with ``--record``, side by side, the slice on seven
cores and the top on eight.

Slice
-----

``SIGNOFF PASS sge_slice: 27 passed; not applicable: frozen, antenna,
rebuilt, levels, goals, faults, record`` (1,540 s). The layout is the one of
``slice_signoff.rst``; since that run the bench's fixes made bench, coverage,
mutants and gate-level simulation pass, and the views were written again
without derates.

=====================  =================================
Figure                 Value
=====================  =================================
Setup slack, SS EOL    +17.3 ps
Hold slack, FF         +12.4 ps
Lines, branches        100%, 100%
Mutants                90% of the draw, control 100%
Static drop            0.548% VDD, 0.549% VSS (of 0.7%)
Power (workload)       51.0 mW, 44.1 mW in the memories
=====================  =================================

Top
---

The top's run took 117 minutes with other runs on the machine and ended
``SIGNOFF FAIL sge_top (not signed off): 25 passed; failed: drc, lvs,
levels; open: mutants``. Its lines:

::

    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  structure    6 of 6 items passed, 106 s
    PASS  placement    4 of 4 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  bench        16 of 16 items passed, 795 s
    PASS  parasitics   3 of 3 items passed, 846 s
    PASS  electrical   13 of 13 items passed, 847 s
    PASS  slack        36 of 36 items passed, 864 s
    PASS  corners      11 of 11 items passed, 873 s
    PASS  crossings    5 of 5 items passed, 897 s
    PASS  grid         7 of 7 items passed, 961 s
    PASS  coverage     3 of 3 items passed, 974 s
    PASS  rtl          6 of 6 items passed, 1115 s
    PASS  macros       7 of 7 items passed, 1159 s
    PASS  gatesim      24 of 24 items passed, 1192 s
    PASS  power        4 of 4 items passed, 1476 s
    FAIL  lvs          6 of 7 items passed, 1604 s
            fail wells: 2688 n-wells reach no tap (fill every row): 445.002,296.19 um, ...
    PASS  exceptions   3 of 3 items passed, 2208 s
    PASS  constrained  19 of 19 items passed, 2210 s
    PASS  clocks       16 of 16 items passed, 2210 s
    PASS  sdc          23 of 23 items passed, 2213 s
    PASS  routing      6 of 6 items passed, 2313 s
    PASS  ir           2 of 2 items passed, 2402 s

    OPEN  mutants      1 of 2 items passed, 3883 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    FAIL  drc          3 of 4 items passed, 6991 s
            fail rule/V6.S.1-2-3: 65473 of 'Min. spacing between V6 : 45nm' at (249.82, 121.77) in sge_top ...
            note: the deck ran on 361 of the die's 1802 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail sge_slice: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        1 of 1 items passed, 0 s

=====================  ======================================
Figure                 Value
=====================  ======================================
Setup slack, SS EOL    +22.2 ps (wgrad_tready into a gradient
                       queue count)
Setup slack, TT        +229.6 ps
Hold slack, FF         +12.6 ps
Lines, branches        99.9%, 99.8%
Cell area              9,349.1 um2, 59,418 placed cells
Wire                   853,625 um
=====================  ======================================

The V6 markers sit in the stacked vias from the spine's M2 rails up to the
top's M7 straps. The grid's M2-to-M7 connection draws them at the default cut
pitch, 34 nm apart where the deck asks for 45 nm; the slice grid's M6-to-M7
connection already has a cut pitch and is clean. The levels check looks for
the slice's passing run under ``build/signoff/sge_slice``, where ``make
signoff`` puts it, and this pass wrote it elsewhere. Both stand in
``signoff/pending``.

The wells item
~~~~~~~~~~~~~~

The five n-wells that the item names lie inside ``u_slice7``, on the
slice's own well columns, and its count of 2,688 is close to eight times the
340 merged n-wells of one slice. The item traces nothing else inside a
hardened slice, and the slice's own run passes it, so it seems to see the
slices' wells without their tap cells. Our own check, ``make top-wells``
(``scripts/check_wells.py``), merges the well layer of the whole merged GDS
and finds all 4,162 merged n-wells on a tap cell; with ``u_slice7``'s taps
dropped it fails on exactly that slice's 340 (``make wells-selftest``). The
item stands in ``signoff/pending`` with a reason that starts with ``tool:``.

Own checks on the same layout
-----------------------------

========================================  ==========================================
Check                                     Result
========================================  ==========================================
``make top-routed-check``                 pass: setup +20.0 ps SS EOL, hold +12.9 ps
                                          FF, 0 unrouted nets, 0 markers
``make flat-timing``                      pass: setup +6.3 / +74.3 ps (SS EOL /
                                          fresh), hold +12.9 ps (FF), insertion
                                          600.7 ps, spread 57.4 ps
``make top-equiv``                        equivalent, 18 s
``make scan-top``                         4 chains shift at their traced lengths
                                          (4,080, 4,080, 4,081, 95)
``make cell-mix-top``                     SLVT 0%, hold buffers 4.07% of area
``make idle-power``                       0.97% of full load (2.76 / 283.5 mW)
``make top-clock-layers``                 264 of 265 trunk nets; one 0.7 um stub
``make top-wells``                        4,162 merged n-wells, all tapped
========================================  ==========================================

The top's drop analysis in the whole run counted no current for the slices,
whose views carry no power, so its pass says little. The configuration now
gives each slice its own sign-off's 51.0 mW (``[power.macro_mw]``), and
``signoff run --only power,ir`` on the same layout then read 418.3 mW in all
and failed the drop:

::

    FAIL  ir           0 of 2 items passed, 1485 s
            fail drop/VDD: 4.5136 % (at most 1.8), 31.6 mV at u_slice5 (199.224, 273.963)
            fail drop/VSS: 4.7274 % (at most 1.8), 33.1 mV at u_slice0 (67.8, 56.943)

The worst points sit at the slices' M6 supply pins, where the top's M7
straps (0.544 um on a 10.8 um pitch) hand the slices' current down from the
M8 and M9 mesh: 2.4 W/mm2 over the die, against the 1.6 W/mm2 for which the
bump plan was sized. The sum with the slice's own 0.55% is 5.3%, against
2.5%. Both misses stand in ``signoff/pending``; the next run widens the
M7 straps and tightens their pitch over the slices.
