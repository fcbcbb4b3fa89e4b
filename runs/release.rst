Release runs
============

Each release is named at a commit and judged by the sign-off command under
the release bars. Release 1.1.1 is the first with ``SIGNOFF PASS`` at both
levels. Every earlier top failed the mutant draw alone (25 of 30 caught, 26
needed). Release 1.1.2 changes one cell of 1.1.1's top, so that every clock
pin meets the clock-path transition limit.

=======  ========  =========================  ========  =====  ==============
Release  Commit    Release run                Layouts   Slice  Top
=======  ========  =========================  ========  =====  ==============
1.1.2    40198d2   R10, 63 minutes            S7, T24   PASS   PASS
1.1.1    d71adec   R8, 94 minutes             S7, T23   PASS   PASS
1.1.1    ef98a88   R9, 54 minutes             S7, T23   PASS   PASS
1.1      b6cc8e0   R6, 101 minutes            S7, T21   PASS   FAIL (mutants)
1.0.2    a07e6d5   R5, 93 minutes             S5, T17   PASS   FAIL (mutants)
1.0.1    d010c37   R2                         S5, T11   PASS   FAIL (mutants)
1.0      8f480c3   runs at commit 2af2162     S5, T11   PASS   FAIL (mutants)
=======  ========  =========================  ========  =====  ==============

At every release the slice passes on 29 checks, and the top on 29 of its 30
until release 1.1.1, where it passes all 30, as at release 1.1.2.
An earlier run of 1.0.2, R4 on commit f164c31, gave the same verdicts on
layout T16, whose trunks the check then missed. Release 1.0.2 stays buildable
from its commit, a07e6d5.

Release 1.1.2
-------------

Release 1.1.1's top switched the input of ``clkbuf_1_0_0_clk``, the first
inverter below the clock root, in 60.23 ps at SS in both modes, against the
60 ps that the statement of work and the constraints allow on clock paths.
The sign-off command's electrical check, which holds slews to the design-wide
100 ps only, passed it. The routed stage of each level now reads every clock
pin against the clock-path limit and swaps the driver of any pin over it to
its LVT twin, and flat timing judges every clock pin of both levels
(``runs/clock_transition.rst``). On the top this made the clock root
``clkbuf_0_clk`` an ``INVx11_ASAP7_75t_L`` (layout T24); the slice was left
as it was (layout S7).

R10 ran ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=4`` on a clean
clone of commit 40198d2, with ``build/`` empty, from 14:49 to 15:52
(63 minutes), beside other runs. Both levels gave ``SIGNOFF PASS``::

    SIGNOFF PASS sge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  electrical   13 of 13 items passed, 217 s
    PASS  slack        36 of 36 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 828 s
            all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  clocks       16 of 16 items passed, 829 s
    PASS  drc          3 of 3 items passed, 1824 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's figures are R8's. The top's setup is +4.864 ps at SS end of life
(R8: +4.865 ps), its hold +13.181 ps at FF, its power 179.61 mW and its
mutant draw 26 of 30 (86.7%), all as in R8; its clock arrival at SS is
535.8 ps, and the register clock-pin slew that the ``clocks`` check reads at
TT 38.5 ps. Of the own checks only the listed port register match failed
(32.7 ps, unchanged). Flat timing passed with every clock pin within
57.91 ps, insertion 629.0 ps and spread 52.5 ps; idle power (0.418% of full
load), the power targets (idle 1.166 mW at TT and 2.345 mW at SS, -57.9% and
-45.3%, full load 275.6 and 219.3 mW), the summed drop (1.42% on VDD, 1.30%
on VSS), cell mix, scan shift, ``xcheck``, utilization (61.68%), trunk
layers, feed points and the cell breakdown passed with R8's figures.
``make views-check`` read the top's slow view back on all 3,040 arcs on the
same layouts (run F2).

Release 1.1.1
-------------

Release 1.1.1 adds one change of RTL to release 1.1, the clock gates of the
top's control registers (commit d40279d), which take the idle standard-cell
power from 1.594 to 1.166 mW at TT and from 2.680 to 2.345 mW at SS
(``runs/idle_power_recovery.rst``).

The first release run, R7 on a clean clone of commit fe48d54 (layouts S7
and T22, 91 minutes), gave ``SIGNOFF PASS`` at both levels, but one of the
own checks that follow failed. One trunk net of the top,
``clknet_0__13909_`` below the clock gate of the request crossbar's group
queue entry 4, runs 100 um along the spine on M6 and M7 but jogged on M5 at
15 places, 0.1 to 0.2 um each, where its M6 run steps between tracks. That
made 1.6 um off its layers against 1.5 um allowed for its five pins. The
routed ECO stage had routed it once more without its non-default rule, with
the same result, and a second new route on the finished database kept it to
M6 and M7. The stage now gives such a net up to three new routes (commit
d71adec), and on T23 the second one passed.

R8 ran ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=4`` on a clean
clone of commit d71adec, with ``build/`` empty, from 14:24 to 15:58
(94 minutes). Its layouts are those of runs S7 and T23, byte for byte in
their DEF::

    SIGNOFF PASS sge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  slack        36 of 36 items passed, 321 s
    PASS  mutants      2 of 2 items passed, 879 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  ir           2 of 2 items passed, 1202 s
    PASS  drc          3 of 3 items passed, 3082 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutant draw passes because the changed RTL changed the draw, not because
a test improved. The command now proves the release's survivor 4 equivalent
and draws another mutant in its place, which the bench catches, so 26 of 30
are caught (86.7%, 85% needed). Survivors 0, 1, 5 and 12 (the release's 11)
remain, as in ``runs/top_mutants_proofs.rst``. The top's setup is +4.9 ps at
SS end of life (``u_req_xbar.u_queue.count[2]`` into
``u_req_xbar.req_in_data[393]``) and its hold +13.2 ps at FF, with the slice
at +5.3 and +12.4 ps as before. The top's drop is 0.88% on VDD and 0.75% on VSS.
Coverage is 99.9% of lines and 97.8% of branches, since the gated registers
keep hold arms that only scan shift reaches. The top's record was renewed
on T22 ahead of R7 (commit fe48d54), and ``record`` passed at both levels.

The own checks that followed:

==============================  =================================================
Check                           R8
==============================  =================================================
``flat-timing``                 setup +5.0 / +63.6 ps, hold +12.4 / +12.4 ps
                                (end of life / fresh), insertion 634.9 ps,
                                spread 52.5 ps
``port-match``                  32.7 ps at ``u_slice0/req_in_data[32]``
                                (listed miss, 34.7 ps in release 1.0.2)
``idle-power``                  0.418% of full load
``power-breakdown``             idle 1.166 mW at TT and 2.345 mW at SS, full
                                load 275.6 and 219.3 mW, sum within 0.03% of
                                ``idle-power``, ten bad inputs fail
``power-targets``               all six met: idle -57.9% at TT and -45.3% at
                                SS, full load lower at both corners
``ir-sum``                      1.42% on VDD, 1.30% on VSS
``cell-mix-*``                  SLVT 0%, hold buffers 2.87% (slice) and 4.94%
                                (top) of cell area
scan shift, ``xcheck``          every chain at its traced length; no unknown
                                control output after reset, 105 gates closed
``slice-utilization``           61.68%
clock layers                    slice 16 trunk nets, top 172 (``clk``) and 5
                                (``ring_clk``), all on their layers
feed points, cell breakdown     pass
==============================  =================================================

``make views-check``, which ``make signoff`` does not run, read the top's
slow view back on all 3,040 arcs within 1% or 0.5 ps on R7 and on R8.

Run R9 ran ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=4`` again on a
clean clone of commit ef98a88, whose flat timing judges insertion and spread
over every clock sink with the SRAM clock pins (``flat_clock_sinks.rst``),
from 23:30 to 00:24 (54 minutes) on another machine. Both levels gave
``SIGNOFF PASS`` (slice 29 checks, top 30), with R8's figures to the 0.1 ps
that R8 recorded: top setup 4.865 ps, hold 13.181 ps, power 179.61 mW, mutants 26 of 30, and its
DEF files are byte for byte those of run F1. Of the own checks only the
listed port register match failed (32.7 ps). Flat timing passed over all
44,581 clock sinks (insertion 634.9 ps, spread 52.5 ps, the 96 SRAM clock
pins at 588.1 to 612.2 ps), and idle power, power targets, the summed drop,
cell mix, scan shift, ``xcheck``, utilization, trunk layers, feed points and
the cell breakdown passed with R8's figures.

::

    SIGNOFF PASS sge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  slack        36 of 36 items passed, 211 s
    PASS  mutants      2 of 2 items passed, 667 s
            all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1604 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1
-----------

Release 1.1 lowers the idle standard-cell power at its causes and holds
every other figure (``runs/idle_power_recovery.rst``). It carries one change
of RTL, the clock gates of the router link's data registers (commit
7e9196c), and a threshold recovery stage on the routed database of each
level. R6 ran ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=4`` on a
clean clone of commit b6cc8e0, with ``build/`` empty, from 08:43 to 10:24
(101 minutes). Its layouts are those of runs S7 and T21, cell for cell
(8,926 slice cells and 4,823 top cells to RVT in both)::

    SIGNOFF PASS sge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  electrical   13 of 13 items passed, 397 s
    PASS  slack        36 of 36 items passed, 404 s
    PASS  gatesim      24 of 24 items passed, 623 s
    FAIL  mutants      1 of 2 items passed, 897 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  power        4 of 4 items passed, 958 s
    PASS  lvs          7 of 7 items passed, 1249 s
    PASS  ir           2 of 2 items passed, 1507 s
    PASS  drc          3 of 3 items passed, 3045 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sge_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The only failed item is the mutant draw, the same 30 mutants with the same
five survivors as release 1.0.2 (``signoff/pending``). The slice's setup is
+5.3 ps at SS end of life and its hold +12.4 ps at FF; the top's are +4.9 ps
(``u_link.load_slice[1]`` into ``u_req_xbar.req_in_data[370]``) and +12.9
ps. The top's drop is 0.88% on VDD and 0.75% on VSS, and coverage 99.9% of
lines and 99.8% of branches. ``record`` passed, so every main figure lies
within 2% of ``runs/signoff.csv`` (a slack within 2% of the period). The
setup slacks had still moved by 12 and 14 ps, so the slack, power and size
figures of both levels were recorded again afterwards on R6's build
(``signoff run ... --only slack,power,size --record``).

The own checks that followed all passed but the listed port register match:

==============================  =================================================
Check                           R6
==============================  =================================================
``flat-timing``                 setup +5.2 / +66.9 ps, hold +12.4 / +12.4 ps
                                (end of life / fresh), insertion 608.9 ps,
                                spread 53.5 ps
``port-match``                  40.6 ps at ``u_slice2/rst_n`` (listed miss,
                                34.7 ps in release 1.0.2)
``idle-power``                  0.571% of full load
``power-breakdown``             idle 1.594 mW at TT and 2.680 mW at SS, full
                                load 275.8 and 219.5 mW, sum within 0.17% of
                                ``idle-power``, ten bad inputs fail
``power-targets``               all six met: idle -42.4% at TT and -37.5% at
                                SS, full load lower at both corners
``ir-sum``                      1.42% on VDD, 1.30% on VSS
``cell-mix-*``                  SLVT 0%, hold buffers 2.87% (slice) and 4.73%
                                (top) of cell area
scan shift, ``xcheck``          every chain at its traced length; no unknown
                                control output after reset
clock layers                    slice 16 trunk nets, top 180 (``clk``) and 2
                                (``ring_clk``), all on their layers
feed points, cell breakdown     pass
==============================  =================================================

``make views-check``, which ``make signoff`` does not run, was run on R6's
views afterwards. At commit b6cc8e0 it stopped on a line it could not read:
the new clock gate of ``u_link.load_data`` makes ``router_rx_tvalid`` end at
a clock gating check, whose endpoint line the script did not know. With the
script taught that endpoint, the top's slow view reads back on all 3,040
arcs within 1% or 0.5 ps, and its self-test still fails its four bad
inputs.

Release 1.0.2
-------------

Release 1.0.2 carries one change of function: ``sge_clock_ctrl`` reports its
clocks ready only while ``clock_en`` is up (commit 40f9538), because a
``START`` taken on the edge at which the clock hold ran out hung the layer
(``runs/start_clock_gap.rst``). The change lies in the top alone, so the
slice was to stay as it was and the top was to be laid out again.

We took the top through its scripted flow from the fixed RTL rather than an
ECO on the routed database of run T11. ``make signoff`` must rebuild every
level from the committed files, and an ECO would have needed a patch of the
RTL, a script on the T11 database and a sign-off configuration of its own,
while the flow closed the top on the new netlist with positive slack at its
first run (T14). Synthesis of the fixed RTL came out 246 cells larger
(30,672 against 30,426), so the new layout is a new placement and tree, not
a copy of T11 with one gate changed.

The runs that led to the release:

======  ============================================================  ==========================
Run     What                                                          Outcome
======  ============================================================  ==========================
T14     the top from the fixed RTL, flow unchanged                    sign-off setup +15.8 ps,
                                                                      hold +12.7 ps
R3      ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of   slice PASS; top stopped
        commit 4733838 (layouts S5 and T14)                           after electrical failed
T15     port buffers made before global placement, dont_touch to      slew on ``wgrad_tlast``
        the end                                                       0.159 ns (at most 0.1)
T16     port buffers dont_touch through global placement only         electrical passes, setup
        (commit f164c31)                                              +11.2 ps, hold +12.9 ps
R4      ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of   slice PASS; top FAIL
        commit f164c31 (layouts S5 and T16)                           (mutants)
T17     clock inverters followed by the trunk layer hook and check    trunks pass, setup +5.7
        (commit e4bea80)                                              ps, hold +12.9 ps
R5      ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of   slice PASS; top FAIL
        commit a07e6d5 (layouts S5 and T17)                           (mutants); release 1.0.2
======  ============================================================  ==========================

R3 failed the top's ``electrical`` check on one item::

    FAIL  electrical   12 of 13 items passed, 401 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: wgrad_tready

The flow's ``buffer_ports`` had given ``wgrad_tready`` its buffer, and the
timing-driven global placement, whose repair runs inside it, took it off
again: the input drives the enables of the weight-gradient registers and lay
on the worst setup path (``wgrad_tready`` to ``u_wgrad.wgrad_tdata[18]``,
+15.8 ps). T11 had kept its buffer (``input251``). The top now makes its port
buffers in a hook ahead of global placement and holds them ``dont_touch``
through it (``flow/sge_top/port_buffers.tcl``). Held to the end (T15), the
buffer of ``wgrad_tlast`` stayed 144 um from its pin with 0.159 ns of slew,
so the resize step frees them again (``port_buffers_release.tcl``). R3 was
stopped after this failure, before its own checks.

R4 is the first complete release run of the new top::

    SIGNOFF PASS sge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  electrical   13 of 13 items passed, 337 s
    PASS  slack        36 of 36 items passed, 342 s
    PASS  gatesim      24 of 24 items passed, 593 s
    FAIL  mutants      1 of 2 items passed, 961 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  lvs          7 of 7 items passed, 1230 s
    PASS  ir           2 of 2 items passed, 1354 s
    PASS  drc          3 of 3 items passed, 3056 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sge_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

It ran from 00:38 to 02:05 (87 minutes, ``FLOW_THREADS=4``). The top's
setup slack is +11.2 ps at SS end of life and its hold +12.9 ps at FF, the
drop 0.88% (VDD) and 0.75% (VSS), coverage 99.9% of lines and 99.8% of
branches. The mutant draw is the one of release 1.0.1 with the same five
survivors, and it fails the release bars as before. ``record`` passed, so
every main figure lies within 2% of ``runs/signoff.csv`` and the file was
not written again. The own checks that followed all passed but the port
register match (38.8 ps, listed): flat setup +8.8 ps and hold +2.1 ps at end
of life, idle power 0.98%, the summed drop 1.42%, scan shift through every
chain, cell mix, the cell breakdown, the feed points, and the trunk layers.

The trunk layer check passed on R4 only because it stopped early. T16's tree
holds one clock inverter (``CKINVDCx16``, ``clkbuf_2_0_0_clk``) at its second
level, a cell that neither the check nor the top's routing hook followed, so
the hook kept 4 nets to M6 and M7 instead of about 277 and the check looked
at 2. Both now follow clock inverters, and the check fails on any library cell
on a clock net that neither carries the clock on nor ends it. Read so, R4's
layout has 49 of 275 trunk nets off M6 and M7 for ``clk``; T11's layout and
the slice read as before (152 and 16 nets, all on their layers). T17 is T16
with the hook following the inverters: 277 nets kept, the check passes on
161 (``clk``) and 2 (``ring_clk``), and the sign-off's slack and electrical
checks pass with setup +5.7 ps (``router_rx_tdata[77]`` to
``u_link.u_load.high_word[13]``) and hold +12.9 ps.

The slice is the same in every file as in release 1.0.1. The checksums
(SHA-256, first 16 digits; GDS with its time stamps zeroed by
``scripts/gds_digest.py``) of the 1.0.1 release build and of R4's build, and
of the slice's hand-off views made from each by ``make views-slice``, are
equal:

==================================================  ================
File                                                Both builds
==================================================  ================
``build/synth/sge_slice.v``                         4b5f17cd11a3d9ae
``6_final.v``                                       56574be6f3358f05
``build/slice/final.def``                           cf1bd71f781c0d9b
``build/slice/final.gds`` (digest)                  360b5d53b8c892a2
``sge_slice.lef``                                   db08bd04ec03eacf
``sge_slice_slow.lib`` (abstract)                   45a979c3f08a25b6
``sge_slice_typical.lib`` (abstract)                d666b3824ee78c60
``sge_slice_fast.lib`` (abstract and views)         c15f9a134af9130a
views ``sge_slice.v``                               f29729b77bc9b0e0
views ``sge_slice_pg.v``                            c8a943fa7437cb30
views ``sge_slice_slow.lib``                        8c1fc702d6ad0cc5
views ``sge_slice_typical.lib``                     13c3ea0449e78bbd
views ``sge_slice_func.sdc``                        dc62d9a29f167cab
views ``sge_slice_shift.sdc``                       1efdb261cd8362ad
views ``sge_slice_slow.spef``                       580aac9b44e94e6c
views ``sge_slice.gds`` (digest)                    360b5d53b8c892a2
==================================================  ================

The GDS files differ byte for byte only in their time stamps. The digest
script was seen to give another value for a copy with one coordinate byte
flipped, and to fail on a copy cut short.

R5 is the release run of 1.0.2: ``make signoff SIGNOFF_ARGS=--release`` on a
clean clone of commit a07e6d5, from 02:34 to 04:07 (93 minutes, beside a CI
run for part of it). The slice came out as in R4 and the top as run T17 (same
DEF checksum)::

    SIGNOFF PASS sge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  electrical   13 of 13 items passed, 372 s
    PASS  slack        36 of 36 items passed, 376 s
    PASS  gatesim      24 of 24 items passed, 664 s
    FAIL  mutants      1 of 2 items passed, 937 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  lvs          7 of 7 items passed, 1243 s
    PASS  ir           2 of 2 items passed, 1347 s
    PASS  drc          3 of 3 items passed, 2924 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sge_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The top's setup slack is +5.7 ps at SS end of life (``router_rx_tdata[77]``
to ``u_link.u_load.high_word[13]``, a router input against its port budget)
and its hold +12.9 ps at FF, the drop 0.88% (VDD) and 0.75% (VSS), coverage
99.9% of lines and 99.8% of branches. ``record`` passed, so
``runs/signoff.csv`` was not written again. The setup slack has come down
from +18.7 ps (T11) through +15.8 (T14) and +11.2 (T16) as the new placements
moved the router link's input registers; each stays positive, and the worst
path is a port budget path in every one. The own checks that followed all
passed but the port register match (34.7 ps, listed): flat setup +5.7 ps and
hold +1.6 ps at SS and +9.0 ps at FF end of life (the weight-gradient
outputs), insertion 617.1 ps and spread 49.7 ps, idle power 0.98%, the summed
drop 1.42%, scan shift through every chain, cell mix, the cell breakdown, the
feed points, and the trunk layers (161 nets for ``clk`` and 2 for
``ring_clk``, all on M6 and M7). Release 1.0.2 is named at a07e6d5.

The flat hold on the weight-gradient outputs (``u_wgrad.wgrad_tdata[118]``
to its port) stays open. The sign-off reads the top's output hold at +49 ps
or more, where the flat run finds +1.6 ps at SS and +9.0 ps at FF end of
life. The flat run counts the port budgets from the mean clock arrival over
the registers of both levels and the sign-off from the top's own registers,
which shifts output paths this way. The size of that shift, and why these
paths lost margin since run T11, were not measured.


Release 1.0.1 (run R2)
----------------------

``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=4`` ran from 18:12 to
20:05 on a clean clone of commit 1fcb22f beside the project's locked limits,
with an empty ``build/``. It built both levels from the committed files,
judged each under the release bars (the slice first, then the top) and then
ran every own check. The routed DEFs of both levels came out identical to
those of runs S5 and T11 (same checksums), so R2 judged the same layouts as
C1.

::

    PASS  lock         2 of 2 items passed, 0 s
    ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 431 s
    PASS  gatesim      24 of 24 items passed, 700 s
    FAIL  mutants      1 of 2 items passed, 993 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  lvs          7 of 7 items passed, 1417 s
    PASS  ir           2 of 2 items passed, 1624 s
    PASS  drc          3 of 3 items passed, 3780 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sge_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The slice passes its release run. The top fails it on the mutant draw alone,
at 25 of 30 with 26 needed, with the same five survivors as C1. No recorded
figure moved (``record`` passed at both levels), so ``runs/signoff.csv``
was not written again. Setup +17.3 ps and hold +12.4 ps at the slice, setup
+18.7 ps at SS end of life and hold +13.3 ps at FF at the top, drop 0.55%
and 0.88%.

The own checks that followed all passed but the port register match
(50.7 ps against 30 ps, listed). Flat timing now reads the sign-off's own
extraction (``runs/slice_timing_in_place.rst``): setup +17.2 ps at SS end of
life and +80.0 ps fresh, hold +12.4 ps at FF, insertion 616.2 ps, spread
64.3 ps. The commits after 1fcb22f change no input of the sign-off (view
rules, proofs, records and documents only), and release 1.0.1 is named at
d010c37, where CI passed in a clean clone (30 steps, 1 listed miss).

Release 1.0
-----------

``signoff run --release`` holds a level to the release bars, under which
nothing may stand open. Both runs were made in the project's own checkout on
this machine's build, whose layouts are those of run C1 (S5 and T11), at
commit 2af2162, the slice from 06:33 and the top from 06:52, one after the
other.

Slice
~~~~~

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        ...
    PASS  gatesim      24 of 24 items passed, 953 s
    PASS  drc          3 of 3 items passed, 984 s
    PASS  mutants      2 of 2 items passed, 1040 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice passes its release run. Here ``lock`` compared the project with
the locked limits and ``record`` held the figures to ``runs/signoff.csv``,
which the closing run's clone could not do.

Top
~~~

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 513 s
    PASS  equiv        6 of 6 items passed, 675 s
    PASS  slack        36 of 36 items passed, 692 s
    PASS  lvs          7 of 7 items passed, 1453 s
    PASS  ir           2 of 2 items passed, 2152 s
    FAIL  mutants      1 of 2 items passed, 2996 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 5963 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sge_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the pending list does not apply, so the mutant draw,
open in the closing run, fails here.
