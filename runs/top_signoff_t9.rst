Top sign-off on run T9
======================

The top of run T9 (grid of ``top_grid.rst``, commit 076a51d layout, bench of
commit ba3daee) went through the whole sign-off command with ``--record``
beside a new whole run of the slice, which passed again (``SIGNOFF PASS
sge_slice: 28 passed``, 1,171 s). The top's run took 95 minutes and ended
``SIGNOFF FAIL sge_top (not signed off): 26 passed; failed: levels; open:
mutants, lvs``:

::

    PASS  bench        16 of 16 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  grid         7 of 7 items passed, 683 s
    PASS  slack        36 of 36 items passed, 973 s
    PASS  gatesim      24 of 24 items passed, 1014 s
    PASS  power        4 of 4 items passed, 1273 s
    OPEN  mutants      1 of 2 items passed, 1309 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    OPEN  lvs          6 of 7 items passed, 1834 s
            fail wells: 2688 n-wells reach no tap (fill every row): 445.002,296.19 um, ...
    PASS  routing      6 of 6 items passed, 2036 s
    PASS  ir           2 of 2 items passed, 2114 s
    PASS  drc          3 of 3 items passed, 4231 s
            note: the deck ran on 361 of the die's 1802 windows; --seed draws others
            note: 305599 markers lie in 16 rules that stock blocks break too, and are not judged
    FAIL  levels       0 of 1 items passed, 0 s
            fail sge_slice: no run of its own has judged this GDS; see 'signoff help levels'

The levels check failed because the slice's run was being made again in the
same minutes and its folder was empty when the top's run began. Run on its
own afterwards (``--only levels``) it passed (``PASS levels 1 of 1 items
passed``). A second whole run of the top on the same layout, with the
slice's run in place, took 53 minutes and ended ``SIGNOFF OPEN sge_top (not
signed off): 28 passed; open: mutants, lvs``, with the same figures (``PASS
levels 1 of 1``, ``PASS record 21 of 21``, ``PASS drc 3 of 3``).

======================  =============================================
Figure                  Value
======================  =============================================
Setup slack, SS EOL     +18.3 ps (func), +506 ps (shift)
Setup slack, TT         +224.6 ps
Hold slack, FF          +13.3 ps
Clock skew (own)        42.7 ps, latency 529 ps, port skew 17.2 ps
Lines, branches         99.9%, 99.8%
Mutants                 83% of the draw (25 of 30), control 95%
Static drop             0.876% VDD, 0.749% VSS (of 1.8%)
Power (workload)        180.7 mW, 170.4 mW of it in the slices
Cell area               9,343.9 um2, 59,728 placed cells
Die                     529.9 x 331.3 um
Wire                    860,612 um
DRC                     0 judged markers
======================  =============================================

The V6 spacing markers of run T6 are gone, so ``sge_top:drc`` left
``signoff/pending``, as did the levels row. The gate-level runs had failed
on this layout once, from two of four random starts, before the bench held
the design's assertions off through the power-up reset (``runs/runs.rst``,
commit ba3daee).

The wells item fails as it did on T6: its five named n-wells lie in
``u_slice7`` and its count is close to eight times the slice's 340, so it
still counts the hardened slices' wells without their taps. It stays in
``signoff/pending`` as a fault of the command, with ``make top-wells``
beside it, which passes on this GDS.

Mutants
-------

The draw and its verdicts are those of T6. Beside the two proved survivors,
three remain: slice 2's ready before its prefetch is primed, slice 2's pair
busy stuck at 0, and slice 4's gather valid held high out of reset. A copy of
the bench that signs every output port on every clock edge ran the twelve
runs and a drain-tail stress run against each of the three and against the
unmutated design. The signatures matched in every run, while two caught
mutants changed them. The reasons found are these: only the AND of all eight
slices' ready is read, and the eight slices prime in the same cycle; the pair
busy is read only in the layer end, whose last beat comes 9 to 16 cycles
after the pair has drained; the gather valid is ANDed with a grant that the
owner never lacks, since a slice's reset starts and ends two edges after the
crossbar's and no grant can form in that gap. This is simulation and
reasoning, not a proof, and the command's own proofs on them stopped
undecided. The bench already has twelve runs, which is the command's limit,
so no run was added.

Own checks on T9
----------------

====================================  ==============================================
Check                                 Result
====================================  ==============================================
``make top-routed-check``             setup +16.9 ps SS EOL, hold +13.5 ps FF,
                                      0 unrouted nets, 0 markers
``make flat-timing``                  setup +6.3 / +74.3 ps (SS EOL / fresh), hold
                                      +12.9 ps (FF), insertion 609.6 ps, spread
                                      64.5 ps over 44,485 registers
``make port-match``                   worst pair 48.7 ps (limit 30), listed
``make ir-sum``                       1.42% VDD, 1.30% VSS (limit 2.5%)
``make idle-power``                   0.985% of full load (2.79 / 283.7 mW)
``make cell-mix-top``                 SLVT 0%, hold buffers 4.51% of cell area
``make top-clock-layers``             229 of 230 trunk nets; one 1.1 um stub, listed
``make power-sources-check``          720 feed points a net, all on the straps
``make scan-top``                     4 chains shift at their traced lengths
                                      (4,080, 4,080, 4,081, 95)
``make xcheck``                       0 unknown control outputs after reset
``make top-wells``                    4,162 merged n-wells, all on a tap
====================================  ==============================================
