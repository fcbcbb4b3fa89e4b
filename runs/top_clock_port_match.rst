Top: clock tree balanced against the slices' port registers (run T10)
=====================================================================

The plan matches the top's registers that face a slice to that slice's port
registers within 30 ps. On run T9 the worst pair was 48.7 ps: the tree builder
balances the top's registers against each slice's clock pin plus the slice's
clock tree path from its timing view, which is the latency of the slice's
latest register, so the request and gather crossbar stages clocked at 595 to
601 ps and the slices' port registers at 551 to 577 ps (SS end of life, flat
timing over both levels).

Attempt
-------

Run T10 gave the tree builder a copy of each slice view whose clock tree
paths carried the port registers' latency instead. The abstract step found
the 376 port registers of the slice (every register that an input port
reaches or that drives an output port, scan and clock ports aside) and took
the middle of their latency range as the target: at the slow corner 226.0 to
243.8 ps against 243.9 ps for the latest register, so the copy moved the
target 9.1 ps earlier (9.3 ps fast, 8.4 ps typical). Both clock tree paths,
rising and falling, carried the shifted rising table. The timing arcs of the
copy are the view's, and the placed top timed the same with either view
(worst setup 2.15 ps and hold 14.43 ps at the tree stage in both). The tap
master changed in the same run. Run T11 is the same layout without the copy,
and it gave T9's tree and figures again (flat setup +6.3 ps, insertion
609.3 ps, spread 64.5 ps, worst pair 48.7 ps), so the change below comes
from the target alone.

Result
------

Flat timing over both levels (``make flat-timing``, ``make port-match``):

====================================  ==================  ==================
Figure                                T9                  T10
====================================  ==================  ==================
Setup, SS end of life                 +6.3 ps             -16.2 ps
Setup, SS fresh                       +74.3 ps            +53.9 ps
Hold, FF end of life                  +12.9 ps            +1.5 ps
Hold, FF fresh                        +12.9 ps            +6.7 ps
Top registers                         553.5 to 609.6 ps   527.1 to 578.9 ps
Slice clock pins                      272.8 to 300.0 ps   276.3 to 304.8 ps
Insertion, spread                     609.6, 64.5 ps      597.8, 70.6 ps
Worst port register pair              48.7 ps             52.4 ps
====================================  ==================  ==================

Worst paths, SS end of life setup and FF end of life hold:

::

    T9   setup  +6.3  u_slice2/u_lanes.product_q[2][23] -> u_slice2/u_lanes.u_add_high.aligned_q[25]
    T9   hold  +12.9  u_slice5/u_replay.req_out_grad[37] -> u_slice5/u_outstanding.store_row[9][43] (SI)
    T10  setup -16.2  router_rx_tdata[1] -> u_link.u_load.last_taken
    T10  hold   +1.5  u_wgrad.wgrad_tkeep[28] -> wgrad_tkeep[28]

The top's registers came 26 to 31 ps earlier, three times the 9 ps that the
target moved, while the slice pins stayed where they were. The pairs then
missed the other way: the gather crossbar's input registers clocked at
545.2 ps against the slices' gather output registers near 595 ps (52.4 ps).
The router link's input paths and the weight-gradient outputs lost their
margin, because the port budgets count from the mean register arrival over
both levels, which the slices' later registers now set. The tree's own
spread over the top's registers (52 ps in T10, 56 ps in T9) is as wide as the
mismatch, so a per-slice target moves all of the top's registers at once and
cannot bring each crossbar stage within 30 ps of its slice.

Why the two budgets conflict
----------------------------

On T11 each slice's port registers clock about 278 ps after its clock pin at
SS end of life (240 ps nominal), and the crossbar stages at 595 to 601 ps. For
every pair to fall within 30 ps, each slice pin would have to sit at
599 - 278 - 30 = 291 ps or later (251 ps nominal), and at 321 ps (277 ps
nominal) to leave the pairs room on both sides, while the pin budget allows
250 ps nominal. Both budgets can hold together only if the
top's tree reaches its own registers by about 490 ps nominal (250 + 240),
where it now takes 519 ps. A probe on T11's tree stage (placement
parasitics, not carried to routing) put one ``BUFx4f`` ahead of each early
slice pin: the pins then read 29.7 ps apart before and the buffer added about
30 ps, so it can even out the pins only in steps of that size, and each step
that helps the pairs adds to the pin budget's miss. No layout was made from
it.

A bound on the tree's skew (run T12)
------------------------------------

The tree builder spends skew on setup unless its skew is bounded, and the
crossbar stages sat at the late end of the top's registers. Run T12 built the
top's tree with a bound of 30 ps (``-max_skew 30`` through ``CTS_ARGS``, a
trial in a clone of commit 98d3f33, not committed). The builder reported a
tree skew of 8.9 ps and kept 76 ps back for routing. Flat over both levels at
SS end of life:

====================================  ==================  ==================
Figure                                T11                 T12
====================================  ==================  ==================
Setup, SS end of life / fresh         +6.3 / +74.3 ps     +6.3 / +74.3 ps
Hold, FF end of life / fresh          +12.9 / +12.9 ps    +12.9 / +12.9 ps
Top registers                         553.2 to 609.3 ps   596.3 to 641.4 ps
Slice clock pins                      272.5 to 299.7 ps   315.8 to 323.3 ps
Insertion, spread                     609.3, 64.5 ps      641.4, 52.9 ps
Worst port register pair              48.7 ps             45.1 ps
====================================  ==================  ==================

The slice pins came within 7.5 ps of each other, but the whole tree moved
later, the pins to about 276 ps nominal and the insertion to within 9 ps of
the 650 ps limit, while the pairs gained only 3.6 ps. It was not kept.

Where the tree spends its latency
---------------------------------

The clock paths of T11's routed top, walked back from their sinks at SS end
of life (flat timing), show where the 519 ps nominal go. The crossbar stage
gate (``u_clock.u_xbar_gate``) sits at the spine centre with the other two
stage gates and is reached at 228.7 ps, after five levels that it shares with
the slice pins. Its 1,654 registers and the eight group-queue gates below it
span the whole spine (x from 89 to 475 um), so the gated tree takes six more
buffer levels to reach ``u_req_xbar.req_in_data[416]`` at 599.3 ps. The
latest register of the top, ``u_req_xbar.u_queue.g_entry[7].value[517]`` at
609.3 ps, sits behind a second gate: two levels below the stage gate, the
group-queue gate of entry 7 (reached at 363.6 ps) drives 768 registers
spread over 165 um through four more levels. The tree builder reported 13
levels and 621 buffers for ``clk``, and it balances every other register and
slice pin against that branch.

The pairs also tie the slices to each other. A slice's ``gather_out_data``
bit reaches the gather crossbar's input register of every destination and the
unload register, nine registers in all, so the gather crossbar registers must
sit within 30 ps of the port registers of every slice. With the slice pins at
272.5 to 299.7 ps (T11), that leaves them a window of 551.7 to 578.5 ps, where
they clock at 580 to 599 ps.

We rebuilt the tree on T11's placed top with other settings of the tree
builder alone (no repair, estimated wires, the builder's own latency report):

======================================  ==========================  ======
Setting                                 Latency (builder)           Levels
======================================  ==========================  ======
As built (T11)                          255.1 to 536.7 ps           13
Clock gate copies allowed               255.1 to 536.7 ps           13
Sink clusters of 64                     271.7 to 542.3 ps           13
200 um between tree cells               255.1 to 536.7 ps           13
Sink insertion delays ignored           260.1 to 883.2 ps           23
Four copies of each stage gate          268.5 to 543.9 ps           13
Eight copies of each stage gate         264.4 to 534.3 ps           13
Eight of each stage gate, four of each  270.1 to 526.8 ps           13
group-queue gate
======================================  ==========================  ======

The gate copies were made on the placed top before the tree, each stage
gate's loads split by x into equal groups with one copy at each group's
centre. With eight copies the top's registers still reached 562 to 610 ps at
SS end of life and the slice pins 301 to 316 ps, against 584 to 614 ps and
290 to 320 ps for the tree as built. Without the slices' insertion delays the
crossbar's gated tree alone reached 739 to 1,012 ps.

Copying the group-queue gates as well (four copies of each of the eight)
changed more. The slice pins came within 1.8 ps of each other (307.4 to
309.2 ps, about 266 ps nominal) and the top's registers reached 563 to
602 ps. An estimate of the pairs at this stage, each facing top register
against its slice pin plus the 276 to 282 ps of the slice's port registers on
T11, gave 27.1 ps at worst, against 39.1 ps for the tree as built by the same
estimate (48.7 ps once routed). Routing added 9.6 ps to the estimate on the
tree as built, the pins stay above the 250 ps budget, and the setup paths
before repair were worse than with the tree as built (-355.9 ps against
-55.9 ps), so no layout was made from these probes.

Gate copies and delayed port registers (run T13)
------------------------------------------------

Run T13 made that layout, in a clone of commit 1a7fe81 with its own build
folder (not committed). A step ahead of the tree copied each stage gate eight
times and each group-queue gate four times, as in the probe. A step on the
routed database, ahead of the routed hold repair, then took every top register
that faces a slice, gave it the window in which it pairs within 30 ps (less a
6 ps margin) with port registers 276 to 282 ps behind each slice pin it meets,
and put one ``BUFx6f`` ahead of the clock pins of the early registers on each
leaf net (373 registers on 42 leaf nets), routed incrementally. The whole top
took 3 minutes. Flat timing over both levels at SS end of life:

====================================  ============  ============  ============
Figure                                T11           Copies only   T13
====================================  ============  ============  ============
Setup, SS end of life / fresh         +6.3 / +74.3  +6.3 / +74.3  +6.3 / +74.3
Hold, FF end of life                  +12.9         +12.9         +12.9
Top registers                         553.2-609.3   536.1-593.9   536.3-599.8
Slice clock pins                      272.5-299.7   289.2-299.7   289.2-299.7
Insertion, spread                     609.3, 64.5   593.9, 57.8   599.8, 63.5
Worst port register pair              48.7          42.4          33.6
====================================  ============  ============  ============

With the copies alone the pairs turned round: the crossbar registers clocked
up to 42 ps ahead of the slices. The delay buffers brought six slices within
30 ps, and four missed by 0.5 to 3.6 ps, two of them with a top register late
(``u_wgrad.g_queue[2].u_queue.landing_data[6]`` at 598.3 ps against the
slice's ``grad_data`` register at 564.7 ps) and two with one early. The
slice's port registers do not sit in one 276 to 282 ps band but between 260
and 293 ps behind the pin, depending on the port and on the pin's slew. A
table of the routed slice at two clock slews, read at each pin's slew, gave
every port register's latency within 1 ps of flat timing, but one buffer for
each leaf net then left registers up to 18 ps outside their windows (tried
on T13's routed database only), because registers on one leaf net need
different delays. The slice pins did not move, so the 250 ps budget stays
missed by the same 9 ps. The sign-off checks structure, equiv, rtl,
electrical, slack and clocks passed on T13 (``signoff run ... --only``, 40
minutes, setup +27.7 ps and hold +13.0 ps at the top), but T13 was not taken
into the design: both budgets stay open, and a new closing run
would change every figure of the top's views and reports for a miss of
3.6 ps.

The copy and the bound were dropped, and the flow balances against the views
as before.
The plan's 30 ps and 250 ps stay open in ``signoff/pending`` with the figures
of the layout that the closing sign-off ran on.

Release layouts
---------------

On the release layout T17 (run R5), read with the sign-off's extraction of
both levels, the top's registers and the facing slice port registers are
matched within 34.7 ps, not 30 ps, and ``clk`` reaches the slice pins at
about 269 to 280 ps without derate, against the 250 ps budget. The two
budgets pull against each other as above. The top's tree reaches its own
registers late, so pairs within 30 ps need late slice pins. The trees rebuilt
for the fixed RTL moved the worst pair from 50.7 ps (T11) into 31.1 to
38.8 ps (31.1 ps on T14, 38.8 ps on T16, 34.7 ps on T17) and the pins about
8 ps later. The balance against the port registers (T10), the skew bound of
30 ps (T12) and the gate copies with delay buffers ahead of early registers
(T13) stay out of the design, and both budgets stay open in
``signoff/pending``.

Release 1.1 (layout T21) read 40.6 ps at ``u_slice2/rst_n`` with the pins
at about 247 to 269 ps. On T22, the top laid out again with the control
register gates of commit d40279d, the tree stage put every sink about 20 ps
later (279.7 to 548.9 ps against 258.6 to 531.0 ps at the tree stage), so
the pins moved to 274 to 283 ps and the worst pair to 32.7 ps at
``u_slice0/req_in_data[32]``, with slice 5 at 30.8 ps and the other six
within 19.4 to 29.8 ps (``make flat-timing`` and ``make port-match`` on S7
and T22). The latest pin is 3.5 ps later than on T17, and the worst pair
2.0 ps closer. T23, the layout of release 1.1.1 (run R8), reads the same
pairs and its pins at 316.4 to 327.1 ps.
