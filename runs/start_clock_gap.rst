START at the end of the clock hold
==================================

A bounded property check of the top's issue side (``m5_issue``, task
``start_gap``, in the record of the mutant proofs) found a ``START`` that
reaches the slices while their root clock gates are shut. ``sge_clock_ctrl``
drops ``clock_en`` one edge before its hold count clears, so ``clocks_ready``
stays high for one cycle with ``clock_en`` already low. A ``START`` taken on
exactly the edge at which the eight-cycle hold runs out starts the layer at
once, and ``ctrl_start`` meets each slice's gate while the slice's
``clock_en_q`` holds it shut. The interface document's rule that
``ctrl_clock_en`` rises four cycles before a ``ctrl_start`` is broken.

The directed testbench ``tests/cases/start_clock_gap_tb.sv`` shows it on the
whole ``sge_top`` RTL in the simulator (``make start-clock-gap``, about 3 s).
It drives the top through its ports only, with the bench's drivers and model
compiled in unchanged. A one-beat router packet with an unused command code
raises the clocks, and a ``START`` written through the ring is stepped one
clock cycle at a time against that header, so that it lands once on each
edge from eight before to three after the end of the hold. Internal signals
are read only to report the edge on which each ``START`` was taken. After a
hang the testbench applies a core reset and goes on.

============  =================================================================
Offset        Outcome (seed 1)
============  =================================================================
-8 to -1      layer runs to ``DONE``, beats and accumulator rows match the model
0             no slice takes ``ctrl_start``, 0 of 24 beats, ``STATUS`` stays
              at RUNNING with the clocks on (hang)
+1 to +3      layer runs to ``DONE``, beats and accumulator rows match the model
============  =================================================================

::

    GAP offsets failed 0
    ERROR: tests/cases/start_clock_gap_tb.sv:526: START GAP FAIL: offset 0: slices 11111111 never took ctrl_start (2 errors)
    FAIL start clock gap: exit 1 (see build/start_clock_gap/sim.log)

A second seed and ring phase gave the same: only offset 0 fails. Against a
copy of ``sge_clock_ctrl`` in the build folder whose ``clocks_ready`` also
requires ``clock_en`` (not a proposed fix), every offset ran and the target
exited 0, so the check is seen to pass where the gap is closed.

The RTL is frozen and the signed layouts are built from it, so the fault is
not fixed here. ``make start-clock-gap`` runs in CI as a listed miss
(``signoff/pending``, ``start_clock_gap``). The fix belongs in
``sge_clock_ctrl`` (``clocks_ready`` must not outlast ``clock_en``), and it
needs a new layout and sign-off of the top. The twelve bench runs never write
``START`` on that edge, which is why no sign-off run saw it. Not tried: other
ways of raising the clocks (a load or unload command, the end of a layer),
other ring phases, Verilator, and the netlists.
