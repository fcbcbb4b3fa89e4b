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

Clock tree above the gates
  Not changed. It is now the largest share of the idle figure at TT
  (0.99 mW on run T18, of which 0.82 mW at the top). Its 148 cells at the
  top include 80 BUFx2, 69 of them in chains that delay the early branches
  of the ungated tree to the slices' and gates' arrival, and the five
  BUFx24 of its trunk. The tree builder has no setting that puts such delay
  below the gates, and a smaller cell set would need the tree closed again
  against skew, aging and the 60 ps clock slew. We left it for a later
  release.

Results
-------

Against release 1.0.2, measured by the same breakdown (``make
power-targets``, layouts S7 and T21 with the sign-off's extraction of each):

=====================================  ==========  ==========  ===========
Figure                                 1.0.2       S7, T21     Target
=====================================  ==========  ==========  ===========
Idle standard cells, TT                2.768 mW    1.594 mW    at least
                                                   (-42.4%)    20% lower
Idle standard cells, SS 100 C          4.291 mW    2.680 mW    at least
                                                   (-37.5%)    30% lower
Full load, TT                          279.75 mW   275.79 mW   no higher
Full load, SS                          224.94 mW   219.47 mW   no higher
Idle share of full load, TT / SS       0.99% /     0.58% /     at most 15%
                                       1.91%       1.22%
=====================================  ==========  ==========  ===========

``make idle-power`` (the flow's parasitics) read 1.597 mW idle at TT, 0.18%
above the breakdown. The two clock rows of the pending list moved with the
new placement and tree of the top (``make flat-timing`` and ``make
port-match`` on S7 and T21): the slice pins now take ``clk`` 286.0 to
310.7 ps after the port at SS end of life, against 311.0 to 323.7 ps on T17,
and the worst port register pair is 40.6 ps at ``u_slice2/rst_n``, against
34.7 ps on T17, with slices 2, 5 and 6 over 30 ps. The pairs sit on two
trees that meet only at the slice pin, and the tree builder sets the pins
anew with each placement (``runs/top_clock_port_match.rst``); the recovery
stages change no clock cell.

The release run R6 rebuilt both layouts from a clean checkout of commit
b6cc8e0, cell for cell as S7 and T21, and its own checks gave the same
power, flat timing and port figures (``runs/release.rst``).
