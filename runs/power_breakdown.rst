Standard-cell power by kind, idle and full load
===============================================

The engine stops its slices and the top's gated stages between layers. In
the testbench's idle window (384 to 2,584 ns of the workload) none of the 83
clock gates opens, yet the block still draws 2.8 mW of standard-cell power
at TT and 4.3 mW at SS. This record breaks that power down by instance, for
the idle window and the full-load window (14,037 to 15,011 ns), at both
corners, so that we can see which parts of it are the free-running clock
and which are leakage.

All figures are from the breakdown of release 1.0.2 (run R5 of commit
a07e6d5, slice layout S5, top layout T17), made with ``make
power-breakdown`` (``scripts/power_breakdown.tcl`` in the layout tool and
``scripts/power_breakdown.py`` for the tables and checks). It read R5's
routed netlists and DEFs, the sign-off's extraction of both levels and R5's
activity files and idle-power report, copied into the breakdown's own
folder::

    make -j2 power-breakdown POWER_BREAKDOWN_DIR=build/power_breakdown/rel102 POWER_BREAKDOWN_RUN=R5 \
      SLICE_NETLIST=$R5/slice/results/asap7/sge_slice/base/6_final.v \
      TOP_NETLIST=$R5/topflow/results/asap7/sge_top/base/6_final.v \
      POWER_BREAKDOWN_SLICE_PARASITICS=$R5/signoff/sge_slice/parasitics \
      POWER_BREAKDOWN_TOP_PARASITICS=$R5/signoff/sge_top/parasitics \
      POWER_BREAKDOWN_ACTIVITY=build/power_breakdown/rel102/activity \
      POWER_BREAKDOWN_IDLE_JSON=build/power_breakdown/rel102/power_idle.json \
      POWER_BREAKDOWN_SLICE_DEF=$R5/slice/final.def POWER_BREAKDOWN_TOP_DEF=$R5/topflow/final.def

Here ``$R5`` is R5's build folder. The four sessions, two at a time on
three cores, and the summary took 75 seconds.

How it is measured
------------------

Each session reads one corner's cell libraries in all three thresholds
(LVT, RVT and SLVT) and the three memory views, links both netlists with
the eight slices in place, applies the window's activity as idle-power does
(every gated tree annotated from its gate's output down to the register
clock pins) and reads the slice's extraction once for each of u_slice0 to
u_slice7 and the top's over them. The typical corner takes the flow's
typical libraries (0.7 V, 25 C), the slow corner its slow ones (0.63 V,
100 C). The sign-off's TT and SS extraction files are identical, so both
corners read the same parasitics. The per-instance power of
the timer is then sorted into these kinds, each standard cell into exactly
one:

=====================================  ===================================================
Kind                                   Cells
=====================================  ===================================================
clock tree above the gates (clk)       buffers and inverters on clk outside the gated
                                       trees, from the port to the gates, the slice clock
                                       pins and the ungated registers, and in each slice
                                       from its pin to its root gate
clock gates                            ICG cells
gated trees below the gates            buffers and inverters in a gate's tree
registers behind the gates             registers whose clock pin is in a gated tree
registers on the free-running clk      every other register clocked by clk
ring_clk domain                        registers and tree buffers on ring_clk
rest                                   logic, repeaters, hold buffers and ties
=====================================  ===================================================

A cell's power holds the switching power of the nets it drives, so each
tree buffer carries its own wire. The 64 memories are reported apart and
left out of the standard-cell figures, as in idle-power.

Idle window
-----------

The window is 2,200 ns long, and no clock gate output toggles in it. Power
is in mW, and the slice column sums the eight slices.

=====================================  ========  =========  ========  ========  ========
Kind                                   Cells     TT slices  TT top    TT        SS
=====================================  ========  =========  ========  ========  ========
clock tree above the gates (clk)       175       0.1636     1.0206    1.1842    0.9262
clock gates                            83        0.0032     0.0012    0.0044    0.0039
gated trees below the gates            1,823     0.0008     0.0004    0.0012    0.0210
registers behind the gates             43,492    0.0209     0.0042    0.0251    0.2379
registers on the free-running clk      993       0.0212     1.3159    1.3371    1.0601
ring_clk domain                        105       0.0000     0.0230    0.0230    0.0184
rest                                   298,773   0.1649     0.0283    0.1932    2.0232
standard cells                         345,444   0.3747     2.3935    2.7682    4.2908
of which leakage                                                      0.2200    2.2871
memories, apart                        64                             8.2496    8.2496
=====================================  ========  =========  ========  ========  ========

At TT almost all of the idle power is clock. The tree above the gates (1.18
mW) and the 993 registers that see every edge of clk (1.34 mW) make 91% of it.
Four register groups of the router link hold 640 of those registers and
0.86 mW (next section). At SS leakage is over half of the figure, and 1.45
mW of it is the slices' LVT logic.

Full load
---------

The window is 974 ns long, and 76 of the 83 gate outputs toggle in it. Power
is in mW.

=====================================  =========  ========  ========  ========
Kind                                   TT slices  TT top    TT        SS
=====================================  =========  ========  ========  ========
clock tree above the gates (clk)       0.1636     1.0206    1.1842    0.9262
clock gates                            0.0145     0.0717    0.0862    0.0687
gated trees below the gates            19.2166    3.3481    22.5646   17.5310
registers behind the gates             56.1417    9.3584    65.5001   52.2101
registers on the free-running clk      0.0212     1.3283    1.3495    1.0705
ring_clk domain                        0.0000     0.0234    0.0234    0.0187
rest                                   167.9665   21.0733   189.0398  153.1194
standard cells                         243.5242   36.2237   279.7479  224.9448
of which leakage                                            0.1606    1.6667
memories, apart                                             281.5557  281.5401
=====================================  =========  ========  ========  ========

Idle is 0.99% of full load at TT and 1.91% at SS. The slow corner's full
load is lower than the typical one's because its supply is 0.63 V against
0.7 V.

Leakage by threshold
--------------------

Idle window, in uW. The slice rows sum the eight slices. The netlists hold
no SLVT cell, so that column is zero throughout and left out. Clock cells
are the gates and both kinds of tree buffer.

=========================  =======  =======  ========  =======
Level and cells            TT LVT   TT RVT   SS LVT    SS RVT
=========================  =======  =======  ========  =======
slice registers            12.59    8.34     101.70    91.37
slice clock cells          0.00     0.81     0.00      14.15
slice other                147.17   17.73    1,451.46  263.44
top registers              0.41     4.21     3.30      45.77
top clock cells            0.00     0.46     0.00      7.65
top other                  22.97    5.29     229.36    78.92
=========================  =======  =======  ========  =======

Registers whose clock runs in idle
----------------------------------

1,091 registers see every clock edge in idle: 16 in the slices (two a
slice), 977 at the top on clk and 98 on ring_clk. The purposes are read
from the RTL of the release. Groups of the same purpose are merged below,
and the summary lists all 89 names one by one. Power in uW, idle window.

=============================================================  ========  ====  =====  =====  ======================================================
Registers                                                      Clock     Bits  TT     SS     Purpose
=============================================================  ========  ====  =====  =====  ======================================================
u_link.u_unload.queue_data                                     clk       384   510.5  403.9  three-entry queue of unloaded rows, 128 bits an entry
u_link.u_unload.{tx_tdata, tx_tlast, tx_full}                  clk       130   174.4  138.0  router_tx output register
u_link.load_data                                               clk       64    89.7   70.9   write data of the link's request crossbar input stage
u_link.u_load.high_word                                        clk       64    84.8   67.1   upper word of a load beat, written in the cycle after
u_regs.{layer_cycles, counting}                                clk       33    43.8   35.0   LAYER_CYCLES counter
u_ring.u_handshake_core.{acknowledge, acknowledge_data}        clk       33    43.7   34.6   acknowledge and read data back to the ring half
u_regs.stall_cycles                                            clk       32    43.0   34.1   STALL_CYCLES counter
u_link.u_unload.{rows_to_issue, rows_to_return}                clk       22    29.7   23.5   rows left to request and to return
u_ring.u_handshake_core.reg_{addr, valid, wdata, write}        clk       21    29.4   23.3   register access from the ring, on clk
u_regs.{entries, rows}                                         clk       19    25.7   20.3   ENTRIES and ROWS registers
u_issue.{ctrl_entries, ctrl_rows}                              clk       18    24.1   19.7   layer settings sent to the slices, following ENTRIES
                                                                                             and ROWS while idle
u_issue.{ready_q, acc_idle_q}                                  clk       16    22.8   18.0   slice status (ready, accumulate idle) as received
u_link.{load_valid, load_op, load_addr}                        clk       14    21.3   17.0   request crossbar input stage of the router link
                                                                                             (source 8)
u_issue.{groups_left, drain_seen}                              clk       12    17.5   13.8   groups left before the drain, and the drain seen
u_link.u_unload.{write_select, read_select, queued, reserved}  clk       11    15.1   12.0   queue pointers, fill and reservations
u_issue.slots_left                                             clk       11    14.6   11.5   issue slots left in the layer
u_link.u_load.{memory, word_address}                           clk       11    14.6   11.5   memory and word address of the load
u_link.u_load.remaining                                        clk       11    14.6   11.5   words of the load left to write
u_reset.slice_rst_n                                            clk       8     11.1   8.8    slice reset registers beside the slice pins
u_reset.u_sync and three u_ring synchronizers                  clk       8     11.1   9.0    two-stage synchronizers: the core reset, the ring
                                                                                             resets brought to clk and the request
u_ctrl.clock_en_q (each slice)                                 clk       8     10.6   8.4    registered enable of the slice's root clock gate
u_ctrl.rst (each slice)                                        clk       8     10.6   8.4    slice reset, registered ahead of the root gate
u_link.u_unload.column                                         clk       8     10.6   8.4    accumulator column of the next unload request
u_issue.grads_in_flight                                        clk       6     8.0    6.3    gradient credit
u_clock.hold_count                                             clk       4     5.3    4.2    cycles the clocks stay on after the last demand
u_issue.groups_in_flight                                       clk       4     5.3    4.2    crossbar group credit
u_ring.u_frame.{ring_out_data, ring_out_valid}                 ring_clk  33    4.3    3.5    ring output stage, one ring_clk of delay
u_ring.u_handshake_ring.read_result                            ring_clk  32    4.0    3.3    read result parked until it is collected
u_clock.on_count                                               clk       3     4.0    3.4    cycles since the enables rose, for clocks ready
u_issue.{ctrl_start, ctrl_issue_en, ctrl_drain}                clk       3     4.0    3.4    start, issue enable and drain sent to the slices
u_issue.state                                                  clk       3     4.0    3.4    layer sequence state
u_link.load_slice                                              clk       3     4.0    3.4    slice addressed by the router command
u_link.u_unload.queue_last                                     clk       3     4.0    3.1    last-row flag of each queue entry
u_link.u_load.landing                                          clk       3     4.0    3.1    cycles until the last load write has landed
u_issue.settle_count                                           clk       3     4.0    3.1    settle count after start and after the drain
u_link.u_unload.{issue_half, return_half}                      clk       2     2.6    2.1    half-row of the next request and of the next return
u_link.state                                                   clk       2     2.6    2.1    router command state (idle, load, unload, discard)
u_ring.u_handshake_ring.request_{data, register, write}        ring_clk  20    2.5    2.1    fields of the access held for the core half
u_clock.clock_en                                               clk       1     1.9    1.7    clock enable of the slices and the top's gated stages
u_issue.beats_done                                             clk       1     1.9    1.5    last beat of the layer sent
u_link.u_load.high_pending                                     clk       1     1.3    1.1    upper word waiting to be written
u_link.u_load.last_taken                                       clk       1     1.3    1.0    load beat with tlast taken
u_link.unload_header_last                                      clk       1     1.3    1.0    unload header was the packet's last beat
u_regs.done                                                    clk       1     1.3    1.0    DONE status flag
u_regs.start_q                                                 clk       1     1.3    1.0    START one edge late, to clear the counters
u_ring.core_half_reset                                         clk       1     1.3    1.0    reset of the handshake's core half
three u_ring synchronizers on ring_clk                         ring_clk  6     0.7    0.6    two-stage synchronizers: the ring resets and the
                                                                                             acknowledge
u_ring.u_handshake_ring.{state, request, data_beat}            ring_clk  4     0.5    0.4    ring half of the handshake: state and request
u_ring.u_frame.{data_beat_next, drop_data, replace_data}       ring_clk  3     0.4    0.4    beat tracking and answer edits of the ring frame
=============================================================  ========  ====  =====  =====  ======================================================

The four link groups at the top of the table are data registers with an
enable, on the free-running clock in the release's RTL. They take 0.86 mW
at TT, 31% of the idle figure, and 0.68 mW at SS.

Against idle-power
------------------

The typical idle window must sum to the idle-power figure of the same run
within 1%. R5's idle-power report reads 2.7793 mW (1.3748 sequential,
0.1932 combinational, 1.2113 clock), and the breakdown 2.7682 mW::

    PASS power breakdown: TT idle 2.7682 mW against idle-power's 2.7793 mW, -0.40 % (at most 1 %)

The difference is in the clock group alone (1.2002 against 1.2113 mW),
because idle-power reads the flow's extraction and the breakdown the
sign-off's. The full-load window is not held to the same bound and differs
by 1.3% (279.75 against 283.39 mW), in all three groups.

Within each session the instances sum to the timer's own groups (checked to
0.1%), and 96 drivers have no parasitics: six unconnected outputs of each of
the two index memories in every slice.

Taps, fill and decap
--------------------

The kit's Liberty has no tap, fill or decap cell, and the routed netlists
leave them out. The breakdown counts them by master from the two DEFs, gives
them no power, and says so in its output. Its cross-check that each DEF
places exactly the netlist's other cells (35,873 cells and 8 memories a
slice, 58,460 cells at the top) passed.

=======  ================  ========  ========  =========
Level    Taps              Fill      Decap     All
=======  ================  ========  ========  =========
slices   15,040            120,440   154,360   289,840
top      9,744             40,559    171,292   221,595
=======  ================  ========  ========  =========

Checks and self-test
--------------------

Every check ends the target with a line that starts ``FAIL power
breakdown:``. ``make power-breakdown-selftest`` builds ten bad inputs from
R5's own files and passed, each failing with its own message:

========================================  ================================================================
Bad input                                 Message
========================================  ================================================================
slow cell libraries left out              missing corner SS: no AO LVT library of the corner is read
first annotate_gated_clock line removed   unannotated gated tree: 1 clock gates without annotate_gated_clock
annotate_pin on a pin the netlist lacks   unannotated gated tree: 0 tree pins without their own activity,
                                          1 annotated pins missing from the netlist
slice netlist left out                    unread netlist: u_slice0 is not linked to its netlist
one top cell on an unknown master         no Liberty cell for 1 instances
slow full-load report missing             missing corner SS: no full report
a number of the TT idle report garbled    unparsed line ... could not convert string to float
that report's timer groups doubled        the instances of ... sum to 2.7682 mW and its report_power groups
                                          to 5.5364 mW
the top DEF given as the slice's          the slice DEF ... places 58460 cells and macros, the netlist
                                          holds 35881
idle-power's figure 5% higher             TT idle 2.7682 mW differs from idle-power's 2.9183 mW by -5.14 %
========================================  ================================================================

The check on parasitics was seen to fail by hand, not in the self-test: with
an extraction of an earlier top layout, 57,251 driven nets of T17 had no
parasitics and the session stopped.

Targets
-------

``make power-targets`` compares a later run with R5's figures in
``tests/cases/power_baseline_1_0_2.json``. The script wrote that file from
this summary with ``--write-baseline``, and its first key names the script
and the run. A run must
bring idle at least 20% below R5 at TT (2.7682 mW) and 30% below at SS
(4.2908 mW), keep full load at or below R5's at both corners, and keep idle
at or below 15% of full load. ``make power-targets-selftest`` measures R5
against itself and passed, since both idle cuts are missed::

    FAIL power targets: idle at TT 2.7682 mW, 0.0 % below the release's 2.7682 mW (at least 20 % lower)
    FAIL power targets: idle at SS 4.2908 mW, 0.0 % below the release's 4.2908 mW (at least 30 % lower)

Not checked
-----------

- The breakdown was not run on the default inputs in ``build/``. Its top
  extraction there is from an earlier layout, and idle-power's activity
  would be made again from the RTL.
- Whether the timer counts the slice's own wire from its clock pin to the
  first buffer, which sits in the slice's extraction under a top buffer, was
  not checked. The tree above the gates may miss that wire.
- Both corners use the same extraction and the same activity. The SS figures
  are not at an SS wire corner.
