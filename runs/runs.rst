Runs
====

Each row is one run of the flow or the sign-off command. Records of the runs
that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - S1
     - 0262f58
     - slice
     - synthesis
     - estimate -25
     - 
     - 
     - 
     - 
     - 7,211 (29,414 cells)
   * - S2
     - 8584b36
     - slice
     - placement
     - 0 (worst +28.2)
     - 0
     - (ideal clocks)
     - 
     - 
     - 3,703 cells, 3,591 macros
   * - S3
     - f87b05f
     - slice
     - GDS, sign-off timing
     - 0 (worst +17.3)
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 4,533 cells, 3,591 macros
   * - T1
     - 0262f58
     - top
     - global route, 90 um spine
     - 
     - 
     - 
     - 1,124 tracks
     - 
     - 
   * - T2
     - 0262f58
     - top
     - placement and global route, 107 um spine
     - 0 (worst +67.6)
     - 0
     - +36.4 (ideal clocks)
     - 0 (17 edges over derated capacity)
     - 
     - 
   * - T3
     - (trial before ac71bc2)
     - top
     - clock tree, slice views derated
     - +1.7 (estimate)
     - 0
     - 
     - 
     - 
     - 
   * - T4
     - ac71bc2
     - top
     - GDS, sign-off timing groups
     - +13.1 (sign-off)
     - 0
     - +15.4 (sign-off)
     - 0 (24 edges over derated capacity)
     - 0
     - 10,646 (20,345 hold buffers, 15.6%)
   * - T5
     - 0f652de
     - top
     - GDS, chains reordered by leaf, edge-channel rows
     - +31.4 (router's view)
     - 0
     - +12.9
     - 0 (46 edges over derated capacity)
     - 0
     - 9,367 (4.68% hold buffers)
   * - T6
     - 3e40e10
     - top
     - GDS, trunks on M6 and M7, full sign-off
     - see ``top_signoff.rst``
     - 0
     - 
     - 0
     - 0
     - 9,349 (4.07% hold buffers)
   * - S4
     - f87b05f layout, 3cbce3b views
     - slice
     - full sign-off with ``--record``
     - +17.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 4,533 cells, 3,591 macros
   * - T7
     - (trial after 237b3d5, not committed)
     - top
     - GDS, wider straps and V6 cut pitch
     - +3.0 (routed gate)
     - 0
     - +11.0
     - 0
     - 0
     - 
   * - T8
     - (trial before 076a51d)
     - top
     - GDS, grid for the slices' current, three M9 straps a pad
     - +17.0 (routed gate)
     - 0
     - +13.5
     - 0
     - 0
     - 
   * - T9
     - 076a51d
     - top
     - GDS, four M9 straps a pad, full sign-off with ``--record``
     - +16.9 (routed gate)
     - 0
     - +13.5
     - 0
     - 0
     - 9,344 (59,728 cells, 4.51% hold buffers)
   * - T10
     - (trial after 91bed51, not committed)
     - top
     - GDS, one tap master, tree balanced against the slices' port registers
     - -16.2 (flat, SS end of life)
     - 
     - +1.5 (flat, FF)
     - 0
     - 0
     - 
   * - T11
     - d19ef10
     - top
     - GDS, one tap master, trunk reroute step
     - +16.8 (routed gate)
     - 0
     - +13.5
     - 0
     - 0
     - 9,344 (59,728 cells)
   * - T12
     - (trial after 98d3f33, not committed)
     - top
     - GDS, tree skew bounded at 30 ps
     - +6.3 (flat, SS end of life)
     - 
     - +12.9 (flat, FF)
     - 0
     - 0
     - 
   * - S5
     - 076a51d (layout as S4)
     - slice
     - full sign-off, rebuilt on this machine
     - +17.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 4,533 cells, 3,591 macros
   * - C1
     - e040d46 (clean clone)
     - slice
     - ``make signoff``: full sign-off, layout as S5, SIGNOFF PASS
     - +17.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 4,533 cells, 3,591 macros
   * - C1
     - e040d46 (clean clone)
     - top
     - ``make signoff``: full sign-off, layout as T11, SIGNOFF OPEN (mutants)
     - +18.7
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 9,344 (59,728 cells)
   * - T13
     - (trial after 1a7fe81, not committed)
     - top
     - GDS, clock gate copies and port register delay buffers
     - +27.7 (sign-off slack only)
     - 
     - +13.0
     - 0
     - 0
     - 
   * - R2
     - 1fcb22f (clean clone)
     - slice
     - ``make signoff SIGNOFF_ARGS=--release``: layout as S5, SIGNOFF PASS
     - +17.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 4,533 cells, 3,591 macros
   * - R2
     - 1fcb22f (clean clone)
     - top
     - ``make signoff SIGNOFF_ARGS=--release``: layout as T11, SIGNOFF FAIL (mutants)
     - +18.7
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 9,344 (59,728 cells)
   * - T14
     - 40f9538
     - top
     - GDS from the fixed clock controller, scripted flow unchanged
     - +15.8 (sign-off slack; +7.8 routed gate)
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 9,390 (60,330 cells)
   * - R3
     - 4733838 (clean clone)
     - slice, top
     - ``make signoff SIGNOFF_ARGS=--release``, layouts as S5 and T14: slice SIGNOFF PASS; top stopped after electrical failed (``wgrad_tready`` without a port buffer)
     - +15.8 (top)
     - 0
     - 
     - 0
     - 0
     - 
   * - T15
     - (trial after 4733838, not committed)
     - top
     - GDS, port buffers dont_touch from global placement to the end
     - +14.3 (sign-off slack; +6.2 routed gate)
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 
   * - T16
     - f164c31
     - top
     - GDS, port buffers dont_touch through global placement only
     - +11.2 (sign-off slack; +4.2 routed gate)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 
   * - R4
     - f164c31 (clean clone)
     - slice
     - ``make signoff SIGNOFF_ARGS=--release``: layout as S5, SIGNOFF PASS
     - +17.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 4,533 cells, 3,591 macros
   * - R4
     - f164c31 (clean clone)
     - top
     - ``make signoff SIGNOFF_ARGS=--release``: layout as T16, SIGNOFF FAIL (mutants)
     - +11.2
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 9,264 (58,214 cells)
   * - T17
     - e4bea80
     - top
     - GDS, clock inverters followed by the trunk layer hook
     - +5.7 (sign-off slack; +2.1 routed gate)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 
   * - R5
     - a07e6d5 (clean clone)
     - slice
     - ``make signoff SIGNOFF_ARGS=--release``: layout as S5, SIGNOFF PASS (release 1.0.2)
     - +17.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 4,533 cells, 3,591 macros
   * - R5
     - a07e6d5 (clean clone)
     - top
     - ``make signoff SIGNOFF_ARGS=--release``: layout as T17, SIGNOFF FAIL (mutants) (release 1.0.2)
     - +5.7
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 9,277 (58,460 cells)
   * - T18
     - 7e9196c
     - top
     - GDS, router link data registers behind clock gates
     - +25.2 (sign-off slack)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 
   * - T19
     - (trial before fa0d2e4)
     - top
     - GDS, threshold recovery timed on the layout tool's extraction
     - -6.6 (sign-off slack)
     - -0.020
     - +12.9 (FF)
     - 0
     - 0
     - 
   * - T19b
     - (trial before fa0d2e4)
     - top
     - GDS, recovery timed on OpenROAD's extraction
     - +5.1 (sign-off slack)
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 
   * - S6
     - (trial before fa0d2e4)
     - slice
     - GDS, recovery with boundary paths swapped
     - +5.1 (sign-off slack)
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 
   * - T20
     - (trial before fa0d2e4)
     - top
     - GDS on S6's views; flat timing -30.2 ps across the slice boundary
     - +2.2 (sign-off slack)
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 
   * - S7
     - fa0d2e4
     - slice
     - GDS, recovery with boundary paths kept
     - +5.3 (sign-off slack)
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 
   * - T21
     - fa0d2e4
     - top
     - GDS on S7's views, recovery with boundary paths kept; flat +5.2 ps
     - +4.9 (sign-off slack)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 
   * - R6
     - b6cc8e0 (clean clone)
     - slice
     - ``make signoff SIGNOFF_ARGS=--release``: layout as S7, SIGNOFF PASS (release 1.1)
     - +5.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 4,533 cells, 3,591 macros
   * - R6
     - b6cc8e0 (clean clone)
     - top
     - ``make signoff SIGNOFF_ARGS=--release``: layout as T21, SIGNOFF FAIL (mutants) (release 1.1)
     - +4.9
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 9,268 (59,591 cells)
   * - T21a to T21d
     - (trials on b6cc8e0)
     - top
     - tree stage only, on T21's placement: sink clusters, cell set, buffer distance, gates as leaves (``idle_power_recovery.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - T22
     - d40279d
     - top
     - GDS on S7's views, control registers behind clock gates
     - +4.9 (sign-off slack)
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 
   * - R7
     - fe48d54 (clean clone)
     - slice
     - ``make signoff SIGNOFF_ARGS=--release``: layout as S7, SIGNOFF PASS
     - +5.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 
   * - R7
     - fe48d54 (clean clone)
     - top
     - ``make signoff SIGNOFF_ARGS=--release``: layout as T22, SIGNOFF PASS; own clock layer check failed on one trunk net
     - +4.9
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 
   * - T23
     - d71adec
     - top
     - GDS on S7's views, trunk nets routed again up to three times; every trunk on M6 and M7
     - +4.9 (sign-off slack)
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 
   * - R8
     - d71adec (clean clone)
     - slice
     - ``make signoff SIGNOFF_ARGS=--release``: layout as S7, SIGNOFF PASS (release 1.1.1)
     - +5.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 
   * - R8
     - d71adec (clean clone)
     - top
     - ``make signoff SIGNOFF_ARGS=--release``: layout as T23, SIGNOFF PASS (release 1.1.1)
     - +4.9
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 
   * - F1
     - f9068a4
     - both
     - ``make flat-timing`` on S7 and T23 rebuilt at 69281fc: insertion 634.9 ps and spread 52.5 ps over every clock sink, the 96 SRAM clock pins at 588.1 to 612.2 ps
     - +5.0 (flat)
     - 0
     - +12.4 (FF)
     - 
     - 
     - 
   * - R9
     - ef98a88 (clean clone)
     - slice
     - ``make signoff SIGNOFF_ARGS=--release``: layout as S7, SIGNOFF PASS (release 1.1.1 again, every clock sink judged)
     - +5.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 
   * - R9
     - ef98a88 (clean clone)
     - top
     - ``make signoff SIGNOFF_ARGS=--release``: layout as T23, SIGNOFF PASS (release 1.1.1 again, every clock sink judged)
     - +4.9
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 
   * - T24
     - 40198d2
     - top
     - GDS on S7's views; the routed stage's clock-path transition read swapped the clock root to LVT (``clkbuf_1_0_0_clk/A`` 60.28 to 57.50 ps)
     - +4.9 (sign-off slack)
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 
   * - F2
     - 40198d2
     - both
     - ``make flat-timing`` on S7 and T24: every clock pin within 57.91 ps against 60, insertion 629.0 ps, spread 52.5 ps
     - +5.0 (flat)
     - 0
     - +12.4 (FF)
     - 
     - 
     - 
   * - R10
     - 40198d2 (clean clone)
     - slice
     - ``make signoff SIGNOFF_ARGS=--release``: layout as S7, SIGNOFF PASS (release 1.1.2)
     - +5.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 
   * - R10
     - 40198d2 (clean clone)
     - top
     - ``make signoff SIGNOFF_ARGS=--release``: layout as T24, SIGNOFF PASS (release 1.1.2)
     - +4.9
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 

Records
-------

- ``slice_cts_sram_clocks.rst``: the SRAM clock pins taken off the macro tree.
- ``slice_route_pin_edge.rst``: router markers at the SRAM pin edges, and
  the column offsets that cleared them.
- ``slice_signoff.rst``: the first sign-off of the routed slice.
- ``top_spine.rst``: the spine height from the first global route.
- ``top_clock_tree.rst``: the top's tree against the slices' own trees.
- ``top_route.rst``: hold buffers, slew at the slice scan ports and trunk
  layers, from the first route to a clean one.
- ``top_signoff.rst``: the full sign-off of both levels on run T6.
- ``top_grid_trial.rst``: a grid trial after T6 (not committed): the V6
  cut pitch cures the DRC markers, wider straps take off little of the drop.
- ``top_grid.rst``: the top's grid laid out again around the slices'
  current, from 1.89% to 0.88% of drop.
- ``top_lvs_taps.rst``: the LVS wells item and the tap master of each level.
- ``top_clock_port_match.rst``: the top's tree balanced against the slices'
  port registers (run T10), and why it was dropped.
- ``top_mutants_monitor.rst``: the slice port contract, its monitor and the
  mutant draw run again.
- ``cell_breakdown.rst``: placed cells of both levels by kind, and slice
  utilization.
- ``deliverable_reports.rst``: the clock trunk, timing, grade and idle power
  reports of the statement of work, on run C1's layouts.
- ``release.rst``: the release runs of the sign-off command at both levels,
  for release 1.0, release 1.0.1 (run R2), release 1.0.2 (run R5, with
  the top laid out again as run T17), release 1.1 (run R6, layouts S7
  and T21), release 1.1.1 (run R8, layouts S7 and T23) and release 1.1.2
  (run R10, layouts S7 and T24).
- ``slice_timing_in_place.rst``: the slice's inner paths in flat timing
  against its own sign-off, and the flat runs brought to the sign-off's
  extraction and timer reading.
- ``top_liberty_readback.rst``: the nine hold arcs of the top's view, traced
  to one gate timed with joint inputs, and the fix.
- ``top_mutants_catch.rst``: bench stimulus against survivors 4 and 5.
- ``top_mutants_proofs.rst``: proofs of the top's surviving mutants.
- ``start_clock_gap.rst``: a ``START`` on the last edge of the clock hold
  hangs the layer, and the sweep of every command across that edge.
- ``clock_gate_proof.rst``: the proof that no command reaches a slice whose
  gate is shut.
- ``closing_signoff.rst``: the closing ``make signoff`` on a clean clone,
  with its own checks (run C1).
- ``top_signoff_t9.rst``: the whole sign-off of the top on run T9, and the
  three mutants that the ports do not show.
- ``history.rst``: the items closed so far, CI's steps and times, and the
  make targets with what each does.
- ``power_breakdown.rst``: the standard-cell power of release 1.0.2 by kind,
  in the idle and full-load windows at TT and SS.
- ``idle_power_recovery.rst``: the causes of the idle power, the router
  link's clock gates, the threshold recovery, the tree trials and the top's
  control register gates, runs T18 to T23.
- ``top_port_paths.rst``: the weight-gradient output hold and the router
  link's worst input path on run T17 and the earlier top layouts.
- ``flat_clock_sinks.rst``: insertion and spread over every clock sink, the
  SRAM clock pins included, and the link margins of release 1.1.1's layouts
  (run F1).
- ``clock_transition.rst``: the clock-path transition limit read at every
  clock pin of both levels, the top's clock root made LVT, and the figures
  of release 1.1.2's layouts (layout T24, run F2).
- ``signoff.csv``: the figures that the sign-off command recorded
  (``--record``), which it holds later runs to.
