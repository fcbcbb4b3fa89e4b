START at the end of the clock hold
==================================

A bounded property check of the top's issue side (``m5_issue``, task
``start_gap``, in the record of the mutant proofs) found a ``START`` that
reaches the slices while their root clock gates are shut. In the released
RTL (commit ce5e2d0), ``sge_clock_ctrl`` drops ``clock_en`` one edge before
its hold count clears, so ``clocks_ready`` stays high for one cycle with
``clock_en`` already low. A ``START`` taken on exactly the edge at which the
eight-cycle hold runs out starts the layer at once, and ``ctrl_start`` meets
each slice's gate while the slice's ``clock_en_q`` holds it shut. The
interface document's rule that ``ctrl_clock_en`` rises four cycles before a
``ctrl_start`` is broken, and the layer hangs.

Commit 40f9538 fixed it: ``clocks_ready`` now also requires ``clock_en``, so
a command taken on the edge at which the enables fall, or later, raises them
again and waits four cycles afresh (specification, "Clock enables"). The
rest of the RTL is unchanged.

First sweep on the released RTL
-------------------------------

The directed testbench ``tests/cases/start_clock_gap_tb.sv`` drives the whole
``sge_top`` RTL through its ports in the simulator, with the bench's drivers
and model compiled in unchanged. In its first form a one-beat router packet
with an unused command code raised the clocks, and a ``START`` written
through the ring was stepped one clock cycle at a time against that header,
so that it landed once on each edge from eight before to three after the end
of the hold. On the released RTL it gave:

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

Widened sweep
-------------

The testbench now steps every way in which the enables rise and fall. An
offset counts ``clk`` edges from the edge at which the hold runs out, which
is the ninth edge after the last edge that took a demand (a router header, a
load or unload, or the last cycle of a layer). Each case runs once at each
offset from -8 to +3, and the sweep fails if any offset is not reached.

==============  ============================  ==================================
Case            Hold raised by                Stepped and checked
==============  ============================  ==================================
start           one-beat router packet        ``START`` through the ring; beats
                                              and accumulator rows against the
                                              model
load            one-beat router packet        load of four accumulator rows on
                                              the router link; rows unloaded
                                              and compared with the words
unload          one-beat router packet        unload of four rows loaded
                                              before; rows compared with the
                                              load
layer-end       end of a layer held on        second ``START``; both layers'
                ``wgrad_tready``              beats and the accumulator rows
                                              after two runs
layer-end-load  end of a layer held on        load outside the layer's
                ``wgrad_tready``              windows; the layer and the rows
                                              read back
after-done      end of a layer held on        ``START`` written one edge before
                ``wgrad_tready``              ``DONE`` to four after it
ring-reset      one-beat router packet        ``START`` through the ring with
                                              ``ring_rst_n`` low for 50 ns from
                                              the same edge; the layer, then a
                                              following layer through the ring
==============  ============================  ==================================

A layer stalled on ``wgrad_tready`` ends a fixed number of edges after
``wgrad_tready`` rises (24 edges for the layer used), so raising it on a
chosen edge places the end of the layer, and its hold, where the sweep
needs it. The same layer is built from its own seed for every such trial.

The after-done steps are counted from the edge that raises ``DONE``. A
``START`` written on that edge or before is ignored because the layer still
runs (interface, "Registers"), and the testbench then checks that exactly one
layer's beats came out and that ``STATUS`` shows ``DONE``. From one edge
after ``DONE`` the ``START`` must run a second layer.

For a ring reset the interface ("Resets") allows an access in flight to be
lost, never to be performed twice. The testbench accepts either a layer that
runs and matches the model, or no layer at all with ``STATUS`` not RUNNING.
In both cases it then writes ``START`` through the ring again and checks
that this layer matches the model.

Every trial also checks each slice's ports. A ``ctrl_start`` or
``req_in_valid`` at a slice needs ``ctrl_clock_en`` at that slice high on each
of the four edges before. Internal signals are read only to name the edge on
which a command was taken and, once before the layer cases, to measure how
many edges the stalled layer takes to end. The result of a trial rests on the ports, the model
and the slice port check. Each trial prints one line, for example::

    GAP RESULT layer-end +0 pass: second layer ran, beats and accumulators match

and the run ends with one line per case and a summary.

Results
-------

Both controllers were run with seed 1 (ring phase 4 ns) and with seed 2
(ring phase 7.3 ns), with the same outcome in both runs. The released
controller is the current file with ``clock_en &&`` taken out of the
``clocks_ready`` line, made in the build folder. It differs from the file at
ce5e2d0 only in a comment.

==============  ======  ==========================  ==========================
Case            Trials  Current RTL                 Released controller
==============  ======  ==========================  ==========================
start           12      all pass                    0 hangs, others pass
load            12      all pass                    all pass
unload          12      all pass                    all pass
layer-end       12      all pass                    0 hangs (second layer),
                                                    others pass
layer-end-load  12      all pass                    all pass
after-done      6       all pass (-1 and 0          all pass
                        ignored)
ring-reset      12      all pass (``START``         0 hangs, others pass
                        performed at every offset)
==============  ======  ==========================  ==========================

Current RTL::

    GAP CASE layer-end trials 12 failed none
    GAP SUMMARY PASS: 78 trials, none failed, 133.5 us simulated
    PASS start clock gap: every case ran at every step (see build/start_clock_gap/sim.log)

Released controller::

    GAP RESULT layer-end +0 FAIL: layer hangs
    BENCH ERROR at 64054.000 ns: layer-end +0: 8 slice port faults, first: slice 0 took ctrl_start at edge 60319 with ctrl_clock_en 1110 on the four edges before (oldest first)
    GAP SUMMARY FAIL: 3 of 78 trials failed, 6 errors, 144.2 us simulated
    PASS start clock gap released: the sweep fails on the released controller (see build/start_clock_gap_released/sim.log)

Load and unload run at every offset on the released controller too. The
link counts a header as a demand in the cycle in which it is taken, so the
enables never fall under a load or unload, and the one-cycle gap of the
released ``clocks_ready`` is out of their reach. The sweep is therefore no
control for these two cases: it shows that they follow the rule, not that it
would catch a fault in them.

Commands
--------

::

    make start-clock-gap
    make start-clock-gap-released

The released target makes the controller with ``sed``, fails if the copy is
identical to the original or if the file list does not take the copy, and
passes only if the sweep runs to its summary and fails there. It was run
once on a controller that was already released (``sed`` changed nothing) and
once with a simulator that does not exist, and failed both times. Each
target took 8 to 15 s on one core, with other runs on the machine (78
trials, 134 us simulated on the current RTL and 144 us on the released
controller, whose hangs wait out their time-outs).

Not tried
---------

- A ring reset that catches the ``START`` before its request has crossed
  into the core domain. The reset falls on the edge that takes the write, so
  the request has already crossed, and the ``START`` was performed at every
  offset. The "lost" outcome was never reached.
- A core reset across the window.
- A layer that ends on its own accumulate drain, without the stall on
  ``wgrad_tready``. The after-done steps +1 to +4 fall on the same edges as
  layer-end -8 to -5, in separate trials.
- An unload against the end of a layer (only a load is stepped there).
- Back-pressure on ``router_tx`` and gaps between router beats during the
  stepped commands.
- Other seeds and ring phases than the two above, Verilator, and the
  netlists.
