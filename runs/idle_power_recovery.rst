Idle power recovery
===================

The wafer's power delivery is sized on the engine's idle figure, so release
1.1 lowers the idle standard-cell power at the causes that the breakdown of
release 1.0.2 names (``runs/power_breakdown.rst``). Every figure below comes
from ``make power-breakdown`` on the layouts named, with the sign-off's
extraction of both levels and the bench's idle and full-load windows, unless
a row says otherwise.

Causes
------

On release 1.0.2 (run R5, layouts S5 and T17) the idle window drew
2.768 mW at TT and 4.291 mW at SS 100 C:

=======================================  ==========  ==========
Kind                                     TT (mW)     SS (mW)
=======================================  ==========  ==========
Registers on the free-running ``clk``    1.34        1.06
Clock tree above the gates               1.18        0.94
Leakage of logic, registers and tree     0.22        2.29
The rest                                 0.03        0.00
=======================================  ==========  ==========

Of the free-running registers, the router link's wide data registers (the
unload queue, the ``router_tx`` output register, the load unit's holding
register and the load data of request crossbar source 8, 640 bits) took
0.86 mW at TT and 0.68 mW at SS. They hold still between loads and unloads,
but their enable was a multiplexer in front of each flip-flop. Of the
leakage at SS, 1.45 mW was the slices' LVT logic.

Changes, largest first
----------------------

Router link clock gates (commit 7e9196c)
  Each of the 640 registers now sits behind a clock gate that opens on the
  register's own load condition or on reset. The rest of the free-running
  registers are control, counters, synchronizers and the ring, 451 bits in
  all, 0.48 mW at TT. On run T18 (the top laid out again from the new RTL,
  with slice S5) the idle window fell to 1.716 mW at TT (-38%) and
  3.477 mW at SS (-19%), and full load fell by about 1 mW at both corners.
  The enable mux also left the path into ``u_link.u_load.high_word``, and the
  top's worst setup path moved from +5.7 ps on that register (T17) to
  +25.2 ps on ``router_tx_tready`` into ``u_link.u_unload.reserved[2]``
  (sign-off, SS end of life).

Threshold recovery on the routed database
  ``flow/sge_slice/leakage_recovery.tcl`` runs at both levels inside the
  routed ECO stage, after the hold repair. It swaps LVT cells for their RVT
  twins, which share their layout except the threshold implant, so no wire
  moves. Cells are tried from the most slack down, in groups that grow
  while they pass and are split when they fail, and a swap stands only if
  setup stays 5 ps above zero at SS end of life, hold 10 ps above zero and
  no slew or load limit gets worse. Cells on a clock net and synchronizer
  first stages keep their threshold, so the tree is untouched.

  The first version timed the swaps on the layout tool's own extraction.
  On the slice (run S6 of that version) the sign-off then read +8.5 ps
  where the stage read +5.0 ps, but on the top (run T19) the sign-off read
  -6.6 ps on ``u_slice3/gather_out_data[8]`` into the gather crossbar where
  the stage read +5.0 ps: the layout tool's extraction gives the long
  slice-to-spine wires less delay than the sign-off's. The stage now
  extracts as the sign-off does, in OpenROAD from the routed DEF with the
  platform's via resistances, and reads the level's constraints again so
  that each port budget counts from a reference picked on the routed tree.
  On run T19b the stage then read +24.9 ps before its swaps, as the sign-off
  had read T18 (+25.2 ps), and +5.0 ps after, where the sign-off read
  +5.1 ps.

  With both levels swapped down to their floors (runs S6 and T20), both
  sign-offs passed (+5.1 and +2.2 ps) but flat timing failed at SS end of
  life by 30.2 ps, from ``u_issue.ctrl_start`` into slice 0's
  ``u_ctrl.start``. A path that crosses the boundary is closed against a
  budget at each end, and here the capturing slice register clocks 144 ps
  before the launching top register, more than either level's view of the
  other allows for once neither side keeps slack. Cells on paths across a
  level boundary now keep their threshold: those between a level's data
  ports and its first or last registers, and at the top those that drive
  or take a slice pin. That holds 818 LVT cells in the slice and 6,905
  at the top.

==========================================  ==========  ==========  ==========
Threshold recovery                          Cells to    Kept LVT    Stage time
                                            RVT
==========================================  ==========  ==========  ==========
Slice, run S6 (boundary paths swapped)      9,403       5,758       177 s
Top, run T20 (boundary paths swapped)       12,843      1,015       241 s
Slice, run S7 (boundary paths kept)         8,926       5,417       189 s
Top, run T21 (boundary paths kept)          4,823       533         166 s
==========================================  ==========  ==========  ==========

==========================================  =========  ==========  ==========
Timing at SS end of life (setup) and FF     Slice      Top         Flat
(hold), sign-off and ``make flat-timing``   S6 / S7    T20 / T21   T20 / T21
==========================================  =========  ==========  ==========
Setup                                       +5.1 /     +2.2 /      -30.2 /
                                            +5.3 ps    +4.9 ps     +5.2 ps
Hold                                        +13.0 /    +13.2 /     +13.0 /
                                            +12.4 ps   +12.9 ps    +12.4 ps
==========================================  =========  ==========  ==========

Top control registers behind clock gates (commit d40279d)
  On run T21 the top's registers on the free-running clock were the second
  share of the idle figure at TT, 0.46 mW for 435 cells, each flip-flop
  drawing about 1.3 uW from its clock pin whether its data moved or not.
  The breakdown named the wide ones (the two 32-bit cycle counters and the
  32-bit read data of the ring handshake at 42 uW each, then the slot and
  group counters, the layer settings, the link's input stage and the load
  and unload counters). Thirteen clock gates now take 240 of these bits,
  each opening on its group's own load, count or clear condition or on
  reset (specification, "Control register clock gates"). The layer settings
  and the link's input stage loaded an unchanged value on every idle edge,
  so their gates compare the next value with the held one. On run T22 (the
  top laid out again from commit d40279d, with slice S7) the top's
  free-running registers fell to 0.135 mW at TT, and the top's tree above
  the gates to 0.666 mW (0.776 mW on T21), since 240 of its register sinks
  became 13 gate sinks.

Clock tree above the gates
  At the top the tree above the gates has to reach the eight slice pins at
  about 270 ps and the top's registers and gates at about 550 ps, so it
  carries the slices' inner latency as delay (``runs/top_clock_tree.rst``).
  On T21 its 114 cells drew 0.76 mW at TT, 0.32 mW inside the buffers and
  0.45 mW on their nets, whose wire was 504 fF of the 871 fF switched. Two
  single registers, the reset registers beside slices 3 and 7, had chains
  of nine buffers each (44 uW together), and 39 leaves drove the free-running
  registers (302 fF). We tried the tree builder's settings on T21's placed
  database, one at a time, and judged each by ``scripts/clock_tree_power.tcl``
  on the tree stage's database (TT, wires estimated from placement):

  ===========================================  ========  ===========  =========
  Tree stage of the top                        Cells     Power, TT    Latency
                                                                      (ps)
  ===========================================  ========  ===========  =========
  T21 as built                                 114       0.799 mW     259-531
  T21a, sink clusters of 64 within 100 um      120       0.783 mW     267-542
  T21b, buffers BUFx4 to BUFx12f only          127       0.852 mW     299-566
  T21c, 200 um between buffers                 114       0.799 mW     259-531
  T21d, clock gates as leaves of the tree      no tree   none         none
  T22, the control registers gated             127       0.675 mW     280-549
  ===========================================  ========  ===========  =========

  Larger clusters saved 2% and were not taken. Without the largest cells the
  builder needed more levels and came out 7% higher, and the distance
  setting changed nothing. Marking the gates as leaves, so that the balance
  delay could go below them, stopped the builder with no tree (the tree did
  not reach its root). The register gates cut the tree by 15% at this stage
  and by 14% when routed (0.776 to 0.666 mW at TT, sign-off extraction). The
  rest is the trunk over the spine and the branches to the slice pins, which
  the insertion and skew limits across the hierarchy hold, and we left it as
  it is. The trials ran the tree stage alone with ``CTS_ARGS`` (or a
  ``PRE_CTS_TCL`` for the leaves) given to the flow, in folders of their own.

Results
-------

Against release 1.0.2, measured by the same breakdown (``make
power-targets``, with the sign-off's extraction of each layout):

=================================  ==========  ==========  ==========  ===========
Figure                             1.0.2       1.1         1.1.1       Target
                                   (S5, T17)   (S7, T21)   (S7, T23)
=================================  ==========  ==========  ==========  ===========
Idle standard cells, TT            2.768 mW    1.594 mW    1.166 mW    at least
                                               (-42.4%)    (-57.9%)    20% lower
Idle standard cells, SS 100 C      4.291 mW    2.680 mW    2.345 mW    at least
                                               (-37.5%)    (-45.3%)    30% lower
Full load, TT                      279.75 mW   275.79 mW   275.59 mW   no higher
Full load, SS                      224.94 mW   219.47 mW   219.31 mW   no higher
Idle share of full load, TT / SS   0.99% /     0.58% /     0.42% /     at most 15%
                                   1.91%       1.22%       1.07%
=================================  ==========  ==========  ==========  ===========

The 1.1.1 figures come from release run R8 (layout T23). T22, the same
netlist before one trunk net was routed again, read the same to 0.1 uW. On
T23 the tree above the gates is 71% of the idle figure at TT (0.830 mW,
0.666 mW of it at the top), and leakage is 66% of it at SS (1.54 mW, 1.03
mW of it in the slices' logic).

``make idle-power`` (the flow's parasitics) read 1.1663 mW idle at TT on R8,
0.03% above the breakdown. The two clock rows of the pending list moved with
each new placement and tree of the top (``make flat-timing`` and ``make
port-match``). On T21 the slice pins took ``clk`` 286.0 to 310.7 ps after
the port at SS end of life and the worst port register pair was 40.6 ps. On
T23 the pins take 316.4 to 327.1 ps, against 311.0 to 323.7 ps on T17 of
release 1.0.2, so the latest is 3.4 ps later. The worst pair is 32.7 ps at
``u_slice0/req_in_data[32]``, against 34.7 ps on T17. The tree stage of T22
and T23, with 240 register sinks fewer, put every sink about 20 ps later.
The pairs sit on two trees that meet only at the slice pin, and the tree
builder sets the pins anew with each placement
(``runs/top_clock_port_match.rst``). The threshold recovery stages change no
clock cell.

The release runs rebuilt both levels from clean checkouts, R6 as S7 and T21
and R8 as S7 and T23, and their own checks gave the same power, flat timing
and port figures as those layouts (``runs/release.rst``).
