Deliverable reports on run C1's layouts
=======================================

The statement of work asks for a report that every clock net above the last
buffer level lies on its trunk layers, for setup and hold both fresh and at
end of life, and for the grade set-up script, and it accepts the engine on the
idle-power ratio of the bench's workload. Each of these is made by a make
target. The figures below were made over commit 2af2162 on the routed
layouts of run C1 (commit e040d46, identical to S5 and T11),
``build/slice/final.def`` (sha256 ``cf1bd71f781c0d9b...``) and
``build/topflow/final.def`` (sha256 ``71b67ee17f55a51e...``). The targets
write to ``build/reports/``, which is not committed, so the excerpts below are
copied from those files.

Deliverables and targets
------------------------

===================================================  ===============================================
Deliverable (statement of work, section 6)           Make target
===================================================  ===============================================
Slice and top databases and GDS                      ``make all``, ``make views`` (ODB, DEF, GDS,
                                                     LEF, Liberty, netlists, SPEF, SDC)
Grade set-up script (``constraints/grade.tcl``)      ``make grade-report``, ``make grade-selftest``
Report of every clock net above the last buffer      ``make clock-trunk-report``
level on its trunk layers
Setup and hold, fresh and at end of life             ``make timing-report``
Sign-off of both levels with the grade applied       ``make signoff``
Idle-power ratio on the testbench's workload         ``make idle-power``
===================================================  ===============================================

The integration notes list every view with its file name.

Clock trunks
------------

``make clock-trunk-report`` runs the trunk layer check on each level's final
DEF, once for each clock, and writes ``clock_trunks_slice.txt`` and
``clock_trunks_top.txt``. Every clock net above the last buffer level is
listed with its wire length on each layer in um. A net passes (``ok``) when at
most 0.3 um a pin lies off the trunk layers, and a net under 5 um that joins
two neighbouring cells is listed as ``local``. The slice, on M5 and M6::

    def build/slice/final.def sha256 cf1bd71f781c0d9b
    clock clk: 163 nets, 23 above the last buffer level, 140 leaf nets
    net                                      loads       M2       M3       M4       M5       M6  verdict
    clk                                          1      0.0      0.0      0.0     48.1      5.7  ok
    clknet_0__04543_                             2      0.0      0.0      0.1     32.5      1.8  ok
    clknet_0_clk                                 2      0.2      1.0      0.4      0.2      0.0  local
    clknet_2_0_0__04543_                         5      0.1      0.1      0.3     45.2     63.8  ok
    clknet_3_0__f__04543_                       16      0.4      0.6      1.8     51.2     61.2  ok
    clknet_6_0__f_clk                            1      0.1      0.0      0.0     12.2      0.0  ok
    PASS: 16 trunk nets on M5/M6 with at most 0.3 um a pin elsewhere, 7 local hops under 5.0 um

The top, on M6 and M7::

    def build/topflow/final.def sha256 71b67ee17f55a51e
    clock clk: 697 nets, 230 above the last buffer level, 467 leaf nets
    net                                      loads       M2       M3       M4       M5       M6       M7  verdict
    clknet_0_clk                                 1      0.0      0.0      0.0      0.0      0.0     66.2  ok
    clknet_1_0_0_clk                             1      0.0      0.0      0.0      0.0      1.0     98.2  ok
    clknet_2_0_0_clk                             2      0.0      0.0      0.2      0.3    131.6     10.8  ok
    clknet_0__13889_                             4      0.1      0.1      0.2      0.8     85.2     89.3  ok
    clknet_leaf_10_clk                           2      0.0      0.1      0.0      0.1    168.5     21.7  ok
    PASS: 152 trunk nets on M6/M7 with at most 0.3 um a pin elsewhere, 78 local hops under 5.0 um
    clock ring_clk: 8 nets, 2 above the last buffer level, 6 leaf nets
    clknet_0_ring_clk                            6      0.1      0.0      0.1      0.1     24.7    107.1  ok
    ring_clk                                     1      0.0      0.0      0.0      0.0      4.1     36.8  ok
    PASS: 2 trunk nets on M6/M7 with at most 0.3 um a pin elsewhere, 0 local hops under 5.0 um

The counts are those of C1's own checks: 16 trunks in the slice, 152
``clk`` and 2 ``ring_clk`` trunks at the top, none off its layers. The target
fails when any level fails, which was seen once on the slice DEF with its M5
wires moved to M3 (``FAIL: 16 of 23 trunk nets``).

Setup and hold
--------------

``make timing-report`` runs the sign-off command's slack check on each level,
at end of life and fresh, each run in a folder of its own
(``build/so_slack_{slice,top}_{eol,fresh}``, with ``-D grade=fresh`` for the
fresh runs). It reads each run's figures (``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns``) and the four flat timing logs of both levels
(``make flat-timing``, func mode only), and writes ``timing.txt``. It also
checks that every timing session of a sign-off run printed the grade line of
the grade and corner that the run was given. The table as written by
``scripts/timing_table.py``:

=====  =====  =====  ======  ============  ============  ===========  ===========
level  grade  mode   corner  setup WNS ps  setup TNS ps  hold WNS ps  hold TNS ps
=====  =====  =====  ======  ============  ============  ===========  ===========
slice  eol    func   SS      +17.3         n/r           +36.6        n/r
slice  eol    func   FF      +213.9        n/r           +12.4        n/r
slice  eol    shift  SS      +3642.8       n/r           +36.6        n/r
slice  eol    shift  FF      +3833.1       n/r           +12.4        n/r
slice  fresh  func   SS      +63.4         n/r           +36.6        n/r
slice  fresh  func   FF      +217.1        n/r           +12.4        n/r
slice  fresh  shift  SS      +3682.6       n/r           +36.6        n/r
slice  fresh  shift  FF      +3836.3       n/r           +12.4        n/r
top    eol    func   SS      +18.7         n/r           +33.3        n/r
top    eol    func   FF      +298.9        n/r           +13.3        n/r
top    eol    shift  SS      +506.2        n/r           +33.3        n/r
top    eol    shift  FF      +558.4        n/r           +13.3        n/r
top    fresh  func   SS      +92.1         n/r           +37.2        n/r
top    fresh  func   FF      +306.2        n/r           +13.3        n/r
top    fresh  shift  SS      +510.9        n/r           +37.2        n/r
top    fresh  shift  FF      +558.4        n/r           +13.3        n/r
flat   eol    func   SS      +17.2         0.0           +29.1        0.0
flat   eol    func   FF      +299.1        0.0           +12.4        0.0
flat   fresh  func   SS      +80.0         0.0           +36.6        0.0
flat   fresh  func   FF      +306.1        0.0           +12.4        0.0
=====  =====  =====  ======  ============  ============  ===========  ===========

n/r: not reported, sign-off records the worst slack of each mode and corner
only. All 36 slack items of each of the four sign-off runs passed, so no
endpoint of either level has negative slack, but the runs give no total. The
flat logs now print the timer's total negative slack beside the worst slack
(``setup_tns``, ``hold_tns``). On the flat timing self-test's loaded clock net
they read -128,322.2 and -22,277.6 ps. With three cores, the four sign-off
runs took 4.0 (slice, end of life), 5.1 (slice, fresh), 10.5 (top, end of
life) and 9.7 minutes (top, fresh), and the four flat sessions 1.6 minutes.

The end-of-life figures at SS and FF are those of C1 and R2 (slice +17.3
and +12.4 ps, top +18.7 and +13.3 ps). The flat rows were made again on the
same layouts once flat timing read the sign-off's own extraction and its
reading of gates' inputs (``runs/slice_timing_in_place.rst``); before, they
read +6.3 and +12.9 ps at end of life. Hold at FF does
not move with the grade at either level. Its worst path runs from one flop's
output to the scan input of a flop on the same leaf buffer (``hold.rpt`` of
each run), so the common clock path is removed and what is left of the clock
is wire, whose derate the grade does not change.

Timing grade
------------

``make grade-report`` sources the grade set-up script in one short session
for each corner and grade and collects the factor lines. The specification,
section Timing grade, has the table and the derivation. ``make
grade-selftest`` then runs five bad inputs, each of which must stop with its
own error::

    aging_098: grade: factors would loosen the 5% OCV
    spread_097: grade: factors would loosen the 5% OCV
    ocv_004: grade: factors would loosen the 5% OCV
    foreign_library: grade: library foreign_cells is neither an ASAP7 cell corner, a block view nor a fakeram view
    sram_views_only: grade: no ASAP7 standard-cell library is loaded
    PASS grade self-test: loosened aging, clock spread and OCV, a foreign library and SRAM views alone each stop the grade

The self-test's own harness was seen to fail on the unchanged script (``FAIL
grade self-test: unchanged ran through``). Probes by hand showed what the
script's guard does not cover. A copy with the SRAM derate at 1.05 and one
with a 320 ps data transition limit both ran through without a stop. Sign-off
asks for both settings on its own, but no sign-off run has been tried on such
a copy.

Idle power and summed drop
--------------------------

``make idle-power`` ran the bench's workload in the simulator (``FIGURE``
lines of the bench) and priced its two windows at the typical corner on both
levels' routed netlists:

==========  ==================  ================================  ==============
Window      Time (ns)           Clock gate outputs that toggle    Standard cells
==========  ==================  ================================  ==============
idle        384 to 2,584        0 of 83                           2.7947 mW
full load   14,037 to 15,011    76 of 83                          283.6594 mW
==========  ==================  ================================  ==============

::

    idle_mw 2.7947
    full_mw 283.6594
    ratio_pct 0.985
    full_registers_clock_mw 91.1348
    ratio_registers_clock_pct 3.067
    PASS idle power: 0.985 % of full load (at most 15 %)

``make ir-sum`` adds the two levels' static drops rail by rail, since the
slice's rails hang from the top's grid. It reads the drop items of sign-off
reports, and here it was given two runs of the ``ir`` check alone, each in its
own folder (``signoff run ... --only ir``, ``build/so_ir_slice`` and
``build/so_ir_top``)::

    rail     slice %     top %     sum %   limit %
    VDD       0.5481    0.8761    1.4243       2.5  pass
    VSS       0.5487    0.7493    1.2980       2.5  pass
    PASS ir sum: worst rail 1.4243 % (at most 2.5 %)

The worst points are a slice memory (``u_owner.u_loop.g_macro[3].u_bank``,
3.84 mV on each rail) and, at the top, u_slice5 for VDD (6.13 mV) and
u_slice2 for VSS (5.24 mV). The sums are those of C1 (1.42% VDD, 1.30% VSS).

Not run
-------

- Sign-off's slack check reports no total negative slack, so the level rows
  have none.
- The flat runs are in func mode only, at SS and FF. Shift mode and the
  typical corner are in the sign-off runs, and TT is left out of the table.
- The port register match, which reads the same slow end-of-life flat log,
  still fails at 50.7 ps (u_slice6) against 30 ps, as listed in
  ``signoff/pending``.
