Project history
===============

RTL freeze
----------

The RTL was frozen at commit ce5e2d0 and has changed three times since, each
for a reason from a report or a failing test. Commit 40f9538 changed
``sge_clock_ctrl``, because a ``START`` on the edge at which the clock hold
ran out hung the layer (``runs/start_clock_gap.rst``). Commits 7e9196c and
d40279d put the router link's data registers and the top's control registers
behind clock gates, where the power breakdown named them with their idle
power (``runs/idle_power_recovery.rst``).

The four-lane variant of ``LANES`` was not built. An assertion holds
``LANES`` at 8, the count chosen from the first synthesis (29,414 cells a
slice against the 36,000 estimate).

Closed items
------------

These items were closed by release 1.0.2, with the record that holds each
where there is one.

- The specification, the interface and the review table (``doc/``), with the
  cases of the second reading settled and the cycle relations of the slice
  ports written down.
- Protocol models of the request path, the accumulate pipeline and the ring
  handshake (``make model``). They find no counterexample, and each seeded
  fault is caught.
- The whole RTL at full size, eight lanes a slice. The first synthesis gave
  28,836 cells a slice (4,030 registers) and 30,426 at the top (12,343
  registers).
- The testbench of twelve runs, all passing, with 100% of lines and branches
  covered at the slice. A monitor of the slice port relations is bound to
  every slice and passes the twelve runs in the simulator.
- The slice through routing, fill, GDS and views, and its whole sign-off.
- The top through clock tree, routing, fill and GDS against the slice's
  views, with no router marker and a clean deck, and the routed netlists of
  both levels equivalent to the RTL. The top's LVS passes since both levels
  place one tap master (``runs/top_lvs_taps.rst``).
- Every clock trunk on its layers at the slice and on the top's runs T11 and
  T17. A step after detailed routing routes again, with the default spacing,
  any top trunk that left M6 and M7. The earlier layout T16 missed this
  (``runs/release.rst``).
- The top's supply grid, with a static drop of 0.88% at the top and 1.42%
  summed with the slice, under the specification's memory power
  (``runs/top_grid.rst``).
- Flat timing reads what the sign-off reads, that is the sign-off's
  extraction of both levels and its timer's reading of gates whose inputs
  carry one signal. The slice's own sign-off therefore bounds its inner paths
  where the slice stands (setup +17.3 ps against +17.2 ps flat at SS end of
  life, every other figure equal or wider, ``runs/slice_timing_in_place.rst``).
- The top's hand-off views read back against the routed top on all 3,040
  arcs, once the view sessions took gates' inputs one at a time
  (``runs/top_liberty_readback.rst``).
- A ``START``, load or unload taken on the edge at which the clock hold runs
  out now raises the enables again and waits four cycles (specification,
  *Clock enables*). ``make start-clock-gap`` steps six cases (``START``,
  load, unload, the end of a layer, ``START`` after ``DONE``, a ring reset)
  from eight edges before that edge to three after it, and ``make
  start-clock-gap-released`` sees the sweep fail on the released controller.
  The ring run ends with a ``START`` that lands on that edge, a gate monitor
  bound to every slice runs in all twelve bench runs (``make
  slice-monitor-bench``), and ``make clock-gate-proof`` proves by k-induction
  that no ``ctrl_start`` or request meets a shut slice gate
  (``runs/clock_gate_proof.rst``). The sweep, the monitor and the proof pass
  on the fixed RTL, and each fails on the released controller.
- The top laid out again from the fixed RTL with the slice untouched. The
  slice's netlist, GDS (apart from its time stamps), LEF, Liberty and views
  are those of release 1.0.1 (``runs/release.rst``).
- Survivors 0, 1, 4 and 11 of the top's mutant draw, proved to change no
  output of the top (``make mutant-proofs``,
  ``runs/top_mutants_proofs.rst``).
- The own checks, each seen to fail on a bad input: flat timing and clock
  insertion over both levels, the port register match pair by pair, the
  routed gate, idle power, the summed drop, the sign-off's feed points
  against the routed straps, the Liberty read-back, four-state reset, scan
  shift through every chain at both levels, trunk layers, cell mix, routed
  slice utilization, the cell breakdown, the slice port monitor, and the
  floorplan and scan targets.

Releases 1.1 and 1.1.1 closed these items.

- A scripted breakdown of the standard-cell power by kind, level and
  threshold, in the idle and full-load windows at TT and SS (``make
  power-breakdown``, ``runs/power_breakdown.rst``), and the targets against
  release 1.0.2 (``make power-targets``), each seen to fail on bad inputs.
- Idle power recovered at its causes, each gain measured: clock gates on the
  router link's data registers and on the top's control registers, and a
  threshold recovery stage on the routed database of each level. Idle
  standard-cell power is 58% lower at TT and 45% lower at SS than release
  1.0.2's, with every held figure held.
- The top's mutant draw meets its bar (26 of 30), since the RTL of commit
  d40279d changed the draw, and both levels pass the sign-off under the
  release bars (run R8).
- The weight-gradient output hold and the router link's worst input path,
  measured and settled (``runs/top_port_paths.rst``).
- Insertion and spread judged over every clock sink of both levels, the
  slices' 96 SRAM clock pins included, on the release layouts
  (``runs/flat_clock_sinks.rst``).

Release 1.1.2 closed this item.

- Every clock-network pin of both levels within the 60 ps clock-path
  transition limit, which the sign-off command's electrical check does not
  apply. The routed stage of each level reads every clock pin and swaps the
  driver of one over the limit to its LVT twin, and flat timing judges every
  clock pin of both levels. Both were seen to fail on release 1.1.1's top
  (60.28 ps at ``clkbuf_1_0_0_clk/A``), and flat timing also on a loaded
  SRAM clock net (``runs/clock_transition.rst``).

CI
--

``make ci`` is the test command that ``.ci/run`` calls. It runs the bench,
coverage and mutants at both levels, takes both levels through routing and
GDS, and runs the routed gate, early sign-off, floorplan, utilization, trunk
layers, equivalence, flat timing, the slice port and gate monitors, the
``START`` sweep, the proofs and the own checks.

At commit ba4a50c, in a clean clone with an empty ``HOME`` on an otherwise
idle machine, it took 28.9 minutes, with 32 steps passed and 1 listed miss
(the port register match). At commit d9b2ad0, beside a release run, it
took 34.8 minutes with the same count. The 28.9 minutes are close to the aim
of 30, and the two proof steps take about 14 of them in the function lane.

Release 1.1 adds a threshold recovery stage to the routed database of each
level, and CI was reordered for it (commit b6cc8e0): the top's sign-off
extraction starts as soon as the top is routed, the slice's checks run beside
the top's layout, and the checks that need no flat parasitics run beside the
extraction. At commit 1fd7615, in a clean clone with an empty ``HOME``, CI
took 34.6 minutes (10:27 to 11:02), with a sign-off record run of the top
pinned to the proof lane's three cores beside it. The layout lane alone
took 32 minutes: slice layout 459 s (238 s before), top layout 600 s (480 s),
top extraction 599 s. It passed 31 steps, listed the port register match and
failed the two routed gates, which read setup on the layout tool's own
extraction (-10.2 ps slice, -15.6 ps top) and are listed in
``signoff/pending`` since commit a81c245. The CI run of the landing at
commit a759f51, on the CI machine, passed in 1,768 s (29.5 minutes), within
the aim of 30. The landing of release 1.1.1 (commit 69281fc) passed CI in
1,893 s (31.6 minutes). On a clean clone of commit 340f150, with an empty
``HOME`` on the machine of run R9, ``.ci/run`` took 17.7 minutes, with 33
steps passed and 1 listed miss (the port register match); the flat
self-test, now with the SRAM clock net, took 41 s of it. On a clean clone
of commit cdc3bfd (release 1.1.2), with an empty ``HOME`` and no other run
on the machine, ``.ci/run`` took 1,241 s (20.7 minutes), with 33 steps
passed and the port register match listed; its layouts are R10's, byte for
byte in their DEF, and flat timing with the clock-pin transition took 67 s.

Make targets
------------

============================  ===============================================
Command                       Does
============================  ===============================================
``make ci``                   the test command, with the steps listed above
``make all``                  both levels to GDS, with the slice's views
``make signoff``              both levels from the committed files, the
                              sign-off command on the slice and then on the
                              top, and every own check (``SIGNOFF_ARGS``
                              passes options such as ``--record``)
``make own-checks``           every own check, the top's scan shift and the
                              summed drop included (after the sign-off runs)
``make views``                both levels' hand-off views in ``build/views/``
                              (listed in the integration notes)
``make views-check``          reads the top's Liberty back against the routed
                              top
``make clock-trunk-report``   the trunk layer report of both levels
``make timing-report``        setup and hold, fresh and at end of life, for
                              both levels and flat
``make grade-report``         the grade's factors at each corner and grade
``make idle-power``           the idle-power ratio on the bench's workload
``make model``                the protocol models (outside CI)
``make mutant-proofs``        the proofs on the surviving mutants, each
                              beside a control that must fail
``make clock-gate-proof``     the proof that no command meets a shut slice
                              gate, and its control on the released clock
                              controller
``make start-clock-gap``      every command on each edge around the end of
                              the clock hold (``make
                              start-clock-gap-released`` sees the sweep fail
                              on the released controller)
============================  ===============================================
