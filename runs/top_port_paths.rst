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
