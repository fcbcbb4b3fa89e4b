Top: port paths of the release layout (run T17)
===============================================

Two readings of the release top needed an explanation. Flat timing reads the
hold of the weight-gradient outputs at +1.6 ps at SS end of life, where the
sign-off reads +109.0 ps on the same pin. The top's worst setup path, from
``router_rx_tdata[77]`` into the load unit's holding register
``u_link.u_load.high_word[13]``, is down to +5.7 ps. We read both on run T17
(the layout of release 1.0.2) and on every earlier top layout still on disk.

Unless a table says otherwise, a figure comes from the sign-off's own database,
libraries and extraction of the run named, timed again in OpenROAD with
``constraints/sge_top.sdc`` in ``func`` mode at end of life. That gives back the
sign-off's own figures (+108.96, +48.34 and +5.67 ps on T17). The flat figures
come from a session set up as ``make flat-timing`` sets it up, on the netlists
and extraction of R5's flat run, and the layout tool's readings of the top
alone from the same top netlist and extraction with the slice's views. These
sessions were run by hand and are not a make target.

Weight-gradient output hold
---------------------------

Every port budget counts from the mean clock arrival, each register taken
midway between its early and late arrival with the grade applied, and the
constraints name the register nearest that mean as the reference pin. The
sign-off times the top with the slices as views, so its mean runs over the
top's own registers. Flat timing sees every register of both levels.

============================================  ===============  ===============
Mean arrival of ``clk`` (T17, R5 extraction)  SS, end of life  FF, end of life
============================================  ===============  ===============
Top's 12,245 registers (sign-off)             520.93 ps        285.20 ps
Slices' registers (8 x 4,038)                 527.49 ps        292.82 ps
Both levels, 44,549 registers (flat)          525.68 ps        290.74 ps
Shift of the flat mean                        +4.75 ps         +5.47 ps
============================================  ===============  ===============

The registers nearest the two means are
``u_req_xbar.u_queue.g_entry[0].value[340]`` (sign-off, SS) and
``u_slice5/u_lanes.valid_pipe[2]`` (flat, SS), and at FF
``u_req_xbar.u_queue.g_entry[5].value[651]`` and
``u_slice2/u_owner.u_loop.written[123]``. The flat session links the slices
from Liberty alone, so each slice's eight memory clock pins count as registers
there (4,038 a slice, not 4,030). They move the flat mean by about 0.1 ps.
The flat session reads the top's own mean at FF as 285.27 ps, and the shift
is taken within that session.

=================================================  ===============  ===============
Output hold (T17, R5 extraction)                   SS, end of life  FF, end of life
                                                   ``[118]``        ``[71]``
=================================================  ===============  ===============
Sign-off                                           +108.96 ps       +48.34 ps
Layout tool, sign-off's reference register         +1.58 ps         +8.19 ps
Flat, reference over both levels                   +1.57 ps         +8.99 ps
Earliest change at the pin after the top's mean    +47.01 ps        +28.35 ps
=================================================  ===============  ===============

The shift of the mean accounts for almost none of the gap. Moving the reference
to the mean over both levels changes the flat reading by 0.01 ps at SS and
0.80 ps at FF, because the layout tool's timer reads the reference register's
late arrival, not the mean. At SS the registers nearest either mean arrive late
at nearly the same time (590.87 and 590.88 ps). At FF the slice register
arrives 4.7 ps later but shares 5.5 ps more clock path with the output
register, which the timer credits. The rest, 107.5 ps at SS and 40.3 ps at
FF, is how the two timers read a reference pin in a hold check at an output. The sign-off's timer takes the reference register's early arrival
and gives no credit for clock path shared with the launching register. The
layout tool's timer takes its late arrival and gives that credit. The data
arrival differs by 0.1 ps between the two. From the SS reports of
``wgrad_tdata[118]`` against the same reference register:

::

    sign-off      450.98 ^ u_req_xbar.u_queue.g_entry[0].value[340]$_DFF_P_/CLK
                    8.00   clock uncertainty
                    0.00   clock reconvergence pessimism
                  458.98   data required time
                  567.95   data arrival time
                  108.96   slack (MET)

    layout tool   590.87 ^ u_req_xbar.u_queue.g_entry[0].value[340]$_DFF_P_/CLK
                    8.00   clock uncertainty
                  -32.39   clock reconvergence pessimism
                  566.48   data required time
                  568.06   data arrival time
                    1.58   slack (MET)

Neither reading is the margin that the weight-update unit sees. Its registers
may be clocked at the mean arrival, and against the mean the earliest
``wgrad_*`` pin changes 47.0 ps later at SS and 28.3 ps later at FF. At FF the
data leaves ``u_wgrad.wgrad_tdata[71]`` at 285.24 ps, just at the mean, and
reaches its pin 28.3 ps later through one ``INVx2`` and the ``BUFx3`` port
buffer.

Since T11
~~~~~~~~~

On T11 (run C1's sign-off) the earliest ``wgrad_*`` pin changed 95.0 ps after
the mean at SS and 53.2 ps at FF. The output registers clock as early against
the mean as before (9.8 ps before it on average at SS in T17, 10.3 ps in
T11), so the tree is not what changed. The path from register to pin is
shorter:

==================================  ============================  ============================
``wgrad_tdata[118]``, SS early      T11                           T17
==================================  ============================  ============================
Register, clock at its pin          SDFHx1, 456.10 ps             SDFHx4, 442.52 ps
Clock to QN                         77.96 ps                      70.34 ps
Inverter                            INVxp67, 24.09 ps             INVx2, 14.72 ps
Port buffer                         BUFx2 at x 497.7, 36.61 ps    BUFx3 at x 507.9, 36.16 ps
Repeater                            BUFx3 at x 516.0, 35.81 ps    none
Wires                               3.12 ps                       4.21 ps
Arrival at the pin (x 529.8)        633.68 ps                     567.95 ps
Top's mean arrival                  529.55 ps                     520.93 ps
After the mean                      +104.1 ps                     +47.0 ps
Sign-off output hold, SS / FF       +162.8 / +74.7 ps             +109.0 / +49.0 ps
==================================  ============================  ============================

``wgrad_tdata[71]`` and ``[249]`` show the same. On T11 each had its port
buffer within about 5 um of the register and a ``BUFx3`` repeater 14 to 19 um
before the pin. On T17 the port buffer sits 13 to 32 um out from the register
and drives the pin alone, and the inverters and two of the three registers
are larger.

The flow did not see this as a hold problem. From the tree step on, the layout
carries the constraints as written there (``4_cts.sdc`` and every later
stage's file), with every port budget fixed to the register that was nearest
the mean at that step, ``u_wgrad.g_queue[2].u_queue.g_entry[7].value[23]``.
That register shares the output registers' clock gate
(``u_clock.u_wgrad_gate``) and the buffers above it, so at SS the layout tool
credits 75.7 ps of shared clock path against the 32.4 ps that the sign-off's
reference earns. Against it the routed top reads +56.4 ps of output hold at SS
and +25.9 ps at FF with the flow's derates (FF cells with the slow corner's
end-of-life derates, as the grade script sets them for a session with both
corners), above the repair's 10 ps. Against the register nearest the mean of
the routed top, the same FF reading is -5.0 ps.

Router input into the load unit's holding register
--------------------------------------------------

Where it sits
~~~~~~~~~~~~~

From each top DEF still on disk, cell origins in um. The pin is on M6 at the
west edge. The path runs from the pin through the port buffer and a chain of
hold buffers into the enable mux of the register's D input.

======  ============  ===========================  ============  ==================================  ==========
Layout  Pin (x, y)    Port buffer (x, y)           Register      Hold chain                          Mux
                                                   (x, y)
======  ============  ===========================  ============  ==================================  ==========
T6      0.0, 158.0    BUFx2_L, 5.6, 162.5          26.3, 164.4   6 BUFx2, 1 BUFx4                    AO32x1_L
T8      0.0, 158.0    BUFx2, 4.8, 162.3            26.4, 164.4   5 BUFx4                             AO32x1
T9      0.0, 158.0    BUFx2, 4.8, 162.3            26.4, 164.4   5 BUFx4                             AO32x1
T10     0.0, 158.0    BUFx2_L, 5.5, 162.5          21.9, 164.4   5 BUFx4, 2 BUFx2                    AO32x1_L
T11     0.0, 158.0    BUFx2, 4.8, 162.3            26.4, 164.4   5 BUFx4                             AO32x1
T14     0.0, 164.2    BUFx2, 18.3, 165.8           37.0, 167.7   4 BUFx4, 1 BUFx2                    AO22x1
T15     0.0, 164.2    BUFx3_L, 28.4, 165.5         33.4, 167.7   8 BUFx2                             AO22x1_L
T16     0.0, 164.2    HB1xp67, 28.5, 165.5         33.4, 167.7   9 BUFx2                             AO22x1
T17     0.0, 164.2    HB1xp67, 28.5, 165.5         33.4, 167.7   6 BUFx2, 1 BUFx4, 1 HB2xp67         AO22x1
======  ============  ===========================  ============  ==================================  ==========

The DEFs of T6, T8 and T9 are the copies in their sign-off folders, T10's the
trial's own, T14 and T15 those of their sign-off folders, and T11, T16 and
T17 those of runs R2 (release 1.0.1), R4 and R5 (release 1.0.2). No extraction
of T6 to T10 is on disk, so their timing was not read. The hold buffers all
sit beside the register. The port buffer stood 4.8 to 5.6 um from the pin up
to T11 and 18 to 28 um from T14 on. From T16 the port buffers are made ahead of
global placement and held through it, and T15 held them to the end.

How the margin moved
~~~~~~~~~~~~~~~~~~~~

Setup of ``router_rx_tdata[77]`` into ``high_word[13]``, SS end of life, from
the sign-off folders of each run (T11 from run C1). Launch is the reference
register's late arrival, to which the 380 ps budget is added. Capture is the
register's early clock arrival in its own cycle.

================================  ===========  ===========  ===========  ===========  ===========
Setup, ps                         T11          T14          T15          T16          T17
================================  ===========  ===========  ===========  ===========  ===========
Launch (reference, late)          596.2        588.7        572.8        586.5        590.9
Tile's driver and pin wire        3.5          6.8          10.2         9.8          8.8
Port buffer                       41.9         45.0         28.0         45.1         46.4
Hold chain                        223.6        213.4        245.0        279.7        287.9
Enable mux                        49.3         43.0         32.0         42.2         44.6
Capture (register, early)         461.6        441.5        431.7        460.8        461.4
Setup time                        17.5         18.7         16.2         19.0         19.1
Slack                             +71.5        +68.0        +69.5        +20.5        +5.7
Hold slack at SS                  +103.3       +117.7       +116.6       +144.6       +153.6
Worst setup of the layout         +18.7        +15.8        +14.3        +11.2        +5.7
================================  ===========  ===========  ===========  ===========  ===========

The budget stayed at 380 ps in every run. The worst paths of the earlier
layouts were ``router_rx_tdata[127]`` into ``high_word[63]`` (T11, with ten
hold buffers), ``wgrad_tready`` into ``u_wgrad.wgrad_tdata[18]`` (T14) and into
``u_wgrad.g_queue[3].u_queue.count[3]`` (T15), and ``router_rx_tvalid`` into
``u_link.load_data[59]`` (T16). On T17 the T11 path has +54.4 ps with eight
hold buffers. Among the holding register's 64 inputs, the worst is whichever
got the slowest chain.

The T17 path (data part):

::

    380.00  970.89 v input external delay
      8.83  979.72 v router_rx_tdata[77] (in)
     46.40 1026.12 v input196/Y (HB1xp67_ASAP7_75t_R)
     37.55 1063.94 v hold33423/Y (BUFx2_ASAP7_75t_R)
           ...       hold33424 to hold33428, BUFx2, 30.3 to 30.6 each
     42.07 1258.37 v hold33429/Y (BUFx4_ASAP7_75t_R)
     55.57 1314.01 v hold35885/Y (HB2xp67_ASAP7_75t_R)
     44.59 1358.64 v _46942_/Y (AO22x1_ASAP7_75t_R)
           1358.68   data arrival time
           1364.35   data required time
              5.67   slack (MET)

From T11 to T17 the path lost 65.9 ps: 64.3 ps in the hold chain, 5.3 ps of
pin wire, 4.5 ps in the port buffer and 1.7 ps at capture, against 5.3 ps
of earlier launch and 4.6 ps in the mux. Most of the loss came at T16, where
the chain grew by 34.7 ps, the port buffer became an ``HB1xp67`` delay cell
(17.1 ps) and the mux an ``AO22x1`` in place of an ``AO22x1_L`` (10.2 ps). The
tree gave back 15.3 ps of it, moving capture 29.1 ps later and launch 13.8 ps
later.

Cause
~~~~~

The router inputs have a minimum budget of 0 ps from the mean arrival, while
the register takes them on its late clock. Their paths must therefore carry,
as minimum delay at FF, the gap between the reference's early arrival and the
register's late arrival plus hold and uncertainty. The repair fills that gap
with hold buffers that are 2.7 times slower at SS late than at FF early (the
T17 chain takes 108.0 ps at FF and 287.9 ps at SS), so every picosecond of hold
costs almost three of setup.

T17's chain is longer than the hold needs. The sign-off reads +69.8 ps of hold
left on this input at FF (+47.0 ps on T11), and the flow's own reading of the
routed top, with its derates and its reference, +47.2 ps against its 10 ps
margin. The chain went in at the tree step (``hold33423`` to ``hold33429``),
where the hold repair started from -94.1 ps at ``high_word[7]`` on placement
parasitics. The global-route step added ``hold35885`` and upsized
``hold33429``, and the routed repair ahead of fill turned ``hold35885`` into an
``HB2xp67``.

On T17 the port buffer was a ``BUFx3_L`` after global placement. The setup
repair before the tree, which sizes every cell for slack and area while the
input delays still count from the ideal clock edge, made it an ``HB1xp67``.
T16 ends with the same cell. T15 held the port buffers fixed to the end and
kept the ``BUFx3_L``.

The holding register with its own clock gate
--------------------------------------------

The RTL is about to give ``high_word`` its own clock gate, so the enable mux
leaves the data path. On T17 the mux is 44.6 ps of this path at SS and 14.3 ps
of its minimum delay at FF. Setup gains the 44.6 ps only if the hold chain
stays as it is. The repair sized the chain for this input's hold and will see
14.3 ps less at FF. Replaced at the chain's ratio, that is about 38 ps at SS,
so the gain may be as small as about 6 ps unless the chain is sized afresh.

The enable (``router_rx_tvalid`` through ``beat_taken``) will end at the
gate's enable pin and be checked against the gate's clock pin, which the tree
reaches earlier than the registers below it. On T17 that input reaches the
mux selects with +69.0 ps, through five hold buffers and a fan-out tree to the
64 muxes. The gate should remove the fan-out and, with its earlier clock,
part of the hold need, but its setup check also comes earlier by the latency
of the tree below the gate. ``router_rx_tvalid`` already sets the layout's
second worst path, +5.7 ps into ``u_link.u_unload.rows_to_return[3]``.

Not settled
-----------

- Why the repair at the tree step read -94.1 ps on the holding register's
  inputs, where the routed top reads +47.2 ps in the flow's own terms, was not
  traced. Neither was why the global-route and routed repairs still added delay
  on ``router_rx_tdata[77]``.
- T6 to T10 were read for placement only, and T14 to T16 at SS only.
- The flow's frozen reference was read in a session of the top alone on the
  sign-off's extraction, not on the flow's own.
- The sign-off's readings were timed again in OpenROAD from its database,
  libraries, extraction and constraints, not with its own scripts. They match
  its recorded figures on T17.
- The weight-update unit's own hold need is not given in the specification,
  so whether 28.3 ps at FF suffices is not settled.
- The effect of the clock gate is an estimate from T17. No layout of the new
  RTL was read.

Release 1.1 layouts (run T21)
-----------------------------

Since T17 the router link's data registers sit behind clock gates (commit
7e9196c), the load unit's holding register among them, and both levels have a
threshold recovery stage. We read both port paths again on run T21 with slice
S7, the layouts of release 1.1, in the same way as above. The sign-off's
figures come from its database, libraries and extraction of T21, timed again
in OpenROAD, and agree with the slacks that the sign-off records for the same
ends (+4.91 ps worst setup, +94.03 ps on ``router_rx_tdata[77]``). The flat
figures come from a session on the netlists of ``make flat-timing`` for S7 and
T21 with the sign-off's extraction of both levels.

Weight-gradient output hold on T21
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ===============  ===============
Mean arrival of ``clk`` (T21 and S7)            SS, end of life  FF, end of life
==============================================  ===============  ===============
Top's 12,245 registers (sign-off)               519.78 ps        279.01 ps
Slices' registers (8 x 4,038)                   513.15 ps        284.04 ps
Both levels, 44,549 registers (flat)            514.96 ps        282.68 ps
Shift of the flat mean                          -4.76 ps         +3.58 ps
Shift of the flat mean on T17                   +4.75 ps         +5.47 ps
==============================================  ===============  ===============

The slices' registers now clock earlier than the top's at SS, so the flat mean
moves ahead of the top's there. The flat session reads the top's own mean as
519.72 and 279.10 ps, and the shift is taken within it. The registers nearest
the means are ``u_req_xbar.u_queue.g_entry[3].value[700]`` (sign-off, SS) and
``u_slice6/u_owner.u_pair.g_sample[1].u_add.aligned_q[35]`` (flat, SS), and at
FF ``u_req_xbar.u_queue.g_entry[1].value[344]`` and
``u_req_xbar.u_queue.g_entry[3].value[11]``, a top register.

The earliest pins are now ``wgrad_tdata[33]`` at SS and ``wgrad_tdata[16]`` at
FF. Against T17:

=================================================  ==========  ==========  ==========  ==========
Output hold, earliest pin                          T17, SS     T21, SS     T17, FF     T21, FF
                                                   ``[118]``   ``[33]``    ``[71]``    ``[16]``
=================================================  ==========  ==========  ==========  ==========
Sign-off                                           +108.96 ps  +186.01 ps  +48.34 ps   +91.90 ps
Layout tool, sign-off's reference register         +1.58 ps    +79.73 ps   +8.19 ps    +52.08 ps
Flat, reference over both levels                   +1.57 ps    +99.34 ps   +8.99 ps    +47.83 ps
Earliest change at the pin after the top's mean    +47.01 ps   +125.72 ps  +28.35 ps   +73.05 ps
=================================================  ==========  ==========  ==========  ==========

On the same reference register the two timers differ by 106.3 ps at SS and
39.8 ps at FF, against 107.4 and 40.2 ps on T17, so the explanation above
holds unchanged. At FF the worst flat pin is ``wgrad_tdata[148]`` at +47.78
ps, 0.05 ps below ``[16]``. At SS the flat reading is 19.6 ps higher against
the mean over both levels than against the sign-off's register, because the
slice register nearest that mean arrives late 9.0 ps earlier and earns 10.6 ps
more shared clock path:

::

    sign-off      451.49 ^ u_req_xbar.u_queue.g_entry[3].value[700]$_DFF_P_/CLK
                    8.00   clock uncertainty
                    0.00   clock reconvergence pessimism
                  459.49   data required time
                  645.50   data arrival time
                  186.01   slack (MET)

    layout tool   587.95 ^ u_req_xbar.u_queue.g_entry[3].value[700]$_DFF_P_/CLK
                    8.00   clock uncertainty
                  -30.35   clock reconvergence pessimism
                  565.61   data required time
                  645.33   data arrival time
                   79.73   slack (MET)

    flat          578.93 ^ u_slice6/u_owner.u_pair.g_sample[1].u_add.aligned_q[35]$_DFF_P_/CLK
                    8.00   clock uncertainty
                  -40.93   clock reconvergence pessimism
                  546.00   data required time
                  645.33   data arrival time
                   99.34   slack (MET)

The earliest pins change 78.7 ps (SS) and 44.7 ps (FF) further after the mean
than on T17. The output registers clock a little earlier against the mean than
before (12.6 ps before it on average at SS, 9.8 ps on T17), so the tree is not
what changed. The path from register to pin is longer:

==================================  ============================  ============================
Earliest pin at SS, early           T17, ``wgrad_tdata[118]``     T21, ``wgrad_tdata[33]``
==================================  ============================  ============================
Register, clock at its pin          SDFHx4 at x 494.4, 442.52 ps  SDFHx4 at x 436.0, 444.74 ps
Clock to QN                         70.34 ps                      67.02 ps
Inverter                            INVx2, 14.72 ps               INVxp67, 16.34 ps
Port buffer                         BUFx3 at x 507.9, 36.16 ps    BUFx3 at x 437.8, 34.63 ps
Repeaters                           none                          BUFx2 at x 473.3, 39.82 ps
                                                                  and BUFx6f at x 491.2,
                                                                  34.33 ps
Wires                               4.21 ps                       8.63 ps
Arrival at the pin (x 529.9)        567.95 ps                     645.50 ps
Top's mean arrival                  520.93 ps                     519.78 ps
After the mean                      +47.0 ps                      +125.7 ps
==================================  ============================  ============================

On T17 the earliest pin belonged to a register 35 um from the east edge whose
port buffer drove the pin alone. On T21 such outputs carry delay cells. The
hold repair left 62 output pins driven by a hold cell after the tree step, 115
after global routing and 116 on the routed top, none on T17. On
``wgrad_tdata[118]`` the routed repair ahead of fill put an ``HB2xp67`` and two
``HB1xp67`` between the inverter and the port buffer, and its register is now
an ``SDFHx1``, so that pin changes 188.9 ps after the mean at SS. The earliest
pins are now outputs without delay cells whose registers sit 69 to 94 um from
the edge. Their port buffers and repeaters were in place after placement, and
the same two pins were driven by repeaters on T17 as well.

The flow froze its port budgets at the tree step on
``u_req_xbar.u_queue.g_entry[2].value[66]`` this time, which sits behind the
crossbar's clock gate, where T17 took
``u_wgrad.g_queue[2].u_queue.g_entry[7].value[23]`` under the output
registers' own gate. Against the new reference, in a session of the top alone
on the sign-off's extraction with the flow's derates, the routed top reads
+65.6 ps of output hold at SS and +26.6 ps at FF (+56.4 and +25.9 ps on T17).
Output setup is not the worse for the delay cells. The sign-off's worst
``wgrad_*`` output reads +233.2 ps at SS (+221.6 ps on T17).

Router input into the holding register on T21
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The holding register has its own clock gate (``u_link.u_load.u_high_gate``),
and the last hold buffer drives its D pin directly. The pin moved from M6 at
y 164.2 to M4 at y 167.0, and the register sits 35 um further in, so a repeater
now stands between the pin and the port buffer. It was a ``BUFx3`` after
placement and a ``BUFx2_L`` from the tree step on.

======  ============  ======================  ============  ==================  ===================
Layout  Pin (x, y)    Port buffer (x, y)      Register      Hold chain          Ahead of D
                                              (x, y)
======  ============  ======================  ============  ==================  ===================
T17     0.0, 164.2    HB1xp67, 28.5, 165.5    33.4, 167.7   6 BUFx2, 1 BUFx4,   AO22x1 enable mux
                                                            1 HB2xp67
T21     0.0, 167.0    HB1xp67, 62.4, 167.4    68.3, 168.8   4 BUFx4, 1 BUFx2    none
                      (BUFx2_L repeater at
                      33.4, 166.9 ahead)
======  ============  ======================  ============  ==================  ===================

================================  ===========  ===========
Setup, ps                         T17          T21
================================  ===========  ===========
Launch (reference, late)          590.9        588.1
Tile's driver and pin wire        8.8          8.6
Repeater                          none         34.4
Port buffer                       46.4         45.3
Hold chain                        287.9        211.4
Enable mux                        44.6         none
Capture (register, early)         461.4        457.2
Setup time                        19.1         17.4
Slack                             +5.7         +94.0
Hold slack at SS                  +153.6       +93.9
Hold slack at FF                  +69.8        +42.6
Hold chain at FF                  108.0        79.9
Worst setup of the layout         +5.7         +4.9
================================  ===========  ===========

The T21 path (data part):

::

    380.00  968.06 v input external delay
      8.56  976.63 v router_rx_tdata[77] (in)
     34.40 1011.02 v rebuffer28837/Y (BUFx2_ASAP7_75t_L)
     43.31 1056.32 v input197/Y (HB1xp67_ASAP7_75t_R)
     47.95 1104.55 v hold32721/Y (BUFx4_ASAP7_75t_R)
           ...       hold32722 to hold32724, BUFx4, 43.5 to 43.6 each
     32.18 1267.71 v hold32725/Y (BUFx2_ASAP7_75t_R)
           1267.76   data arrival time
           1361.79   data required time
             94.03   slack (MET)

The path gained 88.4 ps. The mux (44.6 ps) and 76.5 ps of hold chain left
it, and launch, pin wire, port buffer and setup time gave back 5.8 ps, against
34.4 ps for the new repeater and 4.2 ps of earlier capture. The repair sized a
chain of five for this input at the tree step, and the first and last of them
stand unchanged from there to the routed top. It takes 28.1 ps less at FF than
T17's, and the input keeps +42.6 ps of hold there. The estimate above, that
the gate might gain as little as 6 ps, assumed the chain would stay as it was.

The enable now ends at the gate. ``router_rx_tvalid`` reaches
``u_link.u_load.u_high_gate`` with +80.5 ps of setup at SS, after the gate's
setup requirement of 65.6 ps, and +78.3 ps of hold at FF. The worst
router input on T21 is ``router_rx_tvalid`` into the enable of the link's data
gate (``u_link.u_data_gate``) at +18.1 ps, then ``router_rx_tdata[25]`` into
``u_link.u_unload.rows_to_return[7]`` at +19.6 ps. T17's second worst register,
``u_link.u_unload.rows_to_return[3]``, has +24.5 ps from
``router_rx_tdata[21]``.

The top's worst setup path on T21 runs from the link's slice select
``u_link.load_slice[1]`` into ``u_req_xbar.req_in_data[370]`` with +4.9 ps at
SS end of life, where the same pair had +146.5 ps on T17. Its data part grew
from 641.9 to 792.2 ps and ends in five repeaters in series. Nine of its
fourteen cells are RVT (three of fifteen on T17), and the next four paths lie
within 0.6 ps of it, which is where the threshold recovery stage stops (5 ps
above zero in its own timing).

Not settled on T21
~~~~~~~~~~~~~~~~~~

- The repair's own readings at the tree and global-route steps were not read,
  so that the new frozen reference made the delay cells on the outputs is
  likely but not shown.
- Why the slices' mean arrival moved 14.3 ps earlier at SS and 8.8 ps at FF
  against S5 was not traced.
- T11 and T14 to T16 were not read again, and the top alone against the
  layout tool's own mean was not timed on T21.
- The weight-update unit's own hold need is still not given in the
  specification, so whether 73.0 ps at FF suffices is not settled.
- Both readings are at end of life. TT and the fresh grade were not read.

Release 1.1.1 layouts (run F1)
------------------------------

``make flat-timing`` now prints these margins itself at SS and FF end of
life, from the flat session's mean over the top's registers. On layouts S7
and T23 (run F1, ``runs/flat_clock_sinks.rst``) the earliest ``wgrad_*``
change comes 90.65 ps after the mean at SS (``wgrad_tdata[170]``) and
55.67 ps after it at FF (``wgrad_tdata[33]``), and the worst router input is
``router_rx_tvalid`` into ``u_link.u_load.remaining[0]`` at +28.53 ps of
setup at SS. These are flat figures, not the sign-off's, and the paths were
not traced cell by cell as above.

Release 1.1.2 layouts (run F2)
------------------------------

On layouts S7 and T24 (run F2, ``runs/clock_transition.rst``), whose clock
root is the LVT twin of T23's, every ``clk`` arrival is 5.9 ps earlier. The
earliest ``wgrad_*`` change comes 91.61 ps after the mean at SS
(``wgrad_tdata[170]``, mean 535.67 ps) and 55.95 ps after it at FF
(``wgrad_tdata[33]``, mean 292.79 ps), and the worst router input is
``router_rx_tvalid`` into ``u_link.u_load.remaining[0]`` at +30.46 ps of
setup at SS. These too are flat figures.
