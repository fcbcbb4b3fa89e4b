Slice port monitor and the top's mutant draw
============================================

The top's mutant draw catches 25 of 30 (26 needed), and three of its
survivors live behind the slice partition ports, which the testbench does not
watch: slice 2's ``status_ready`` rising before its row queue is full, slice
2's pair-stage busy stuck at 0 (it feeds ``status_acc_idle``), and slice 4's
``gather_out_valid`` held high outside reset. We wrote down the slice port
contract (interface, section *Slice partition ports*), built a monitor that
checks it on every ``clk`` edge, bound it to every ``sge_slice`` instance, and
ran the draw again. The RTL (commit ce5e2d0), the draw and the bench's twelve
runs were not changed. All runs are on the working tree at commit 91bed51.

The contract
------------

The numbers come from the RTL of the slice and its owner, replay and pairing
units, and were checked by the monitor over the twelve runs. An input taken at
edge n is the value the slice's port register captures on edge n, and an
output seen at edge n is the value the top's register captures on edge n.

======================================  ==========================================
Relation                                At the ports
======================================  ==========================================
Gather return, accumulate or unload     seen at edge n+3 for a request taken at n,
                                        fixed; a load returns nothing
``status_ready`` after ``ctrl_start``   low through n+6, high from n+7
``status_ready`` after the last issue   high at m+1, low from m+2 (m: edge of the
                                        ``ENTRIES``-th ``ctrl_issue_en``)
``status_acc_idle``                     low from n+2 after each accumulate through
                                        r+6 after its release from the pairing
                                        stage, high at every other edge
After a drain at d                      high again at d+7 or d+8
Reset taken at n                        the three valids and ``status_ready`` low,
                                        ``status_acc_idle`` high, from n+2 through
                                        the first edge after release
======================================  ==========================================

The release edge follows the owner's pairing order: a waiting product leaves
with the next accumulate (as a pair when that one is to its column), or with a
drain, or one edge after arriving together with the drain. Because of that
``status_acc_idle`` can rise in the middle of a layer, seven edges after a
pair has left with nothing behind it. A probe of the port events over the
twelve runs showed such rises in the random runs, so a rule that held it low
from a layer's first accumulate to the drain would not hold.

The monitor
-----------

``tb/sge_slice_monitor.sv`` holds the monitor and the ``bind`` to
``sge_slice``. It has fourteen concurrent assertions, each reporting with
``$error``: five for the outputs in reset, two for the gather return, three
for ``status_ready`` and two for ``status_acc_idle``. They sit under ``dut``,
so the bench's ``$assertoff`` holds them off exactly as long as the design's
own assertions. The first report of a broken reset value comes at 200.396 ns,
the first ``clk`` edge after the bench's ``$asserton`` at 200.001 ns.

``make slice-monitor-bench`` runs the twelve runs of ``design.json`` in the
simulator with the monitor, and all twelve pass with no report (36.8 s on
cores 4 to 9). The sign-off command's bench, run once with the monitor listed
in ``design.json`` (``signoff run signoff/sge_top.toml --only
lock,design,bench --out build/so_bench_monitor``), also passed all twelve runs
under Verilator::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  design       13 of 14 items passed, 29 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/sge_slice_monitor.sv:160 bind sge_slice
    PASS  bench        16 of 16 items passed, 66 s

The design check refuses a bench that reaches inside the design, and a bind
into ``sge_slice`` does. The monitor is therefore not listed in
``design.json``. It runs in the project's own targets, which add it to the
bench's files.

Self-test
---------

``make slice-monitor-selftest`` edits a copy of one slice file under
``build/slice_monitor/selftest/`` for each case (``sed``, never in ``rtl/``),
runs one bench run, and passes a case only when the simulator exits 1 with
that check's message in its log. Every case passed (46.8 s on cores 4 to 9
for the twelve runs and the fourteen cases together, CI's new
``slice_monitor`` step):

==============================  ======================================  =======
Case                            Check that reported                     Reports
==============================  ======================================  =======
``reset_req_out``               ``reset: req_out_valid high``           40
``reset_gather``                ``reset: gather_out_valid high``        40
``reset_grad``                  ``reset: grad_valid high``              40
``reset_ready``                 ``reset: status_ready high``            40
``reset_acc_idle``              ``reset: status_acc_idle low``          40
``gather_late``                 no ``gather_out_valid`` three edges     8
                                after a request
``gather_early``                ``gather_out_valid`` without a request  8
                                three edges before
``gather_high_out_of_reset``    the same                                177
``ready_before_primed``         ``status_ready`` high before primed     32
``ready_late``                  ``status_ready`` low while primed       8
``ready_after_layer``           ``status_ready`` high after the last    8
                                issue
``acc_idle_high``               ``status_acc_idle`` high with an        200
                                accumulate in flight
``pair_busy_low``               the same                                200
``acc_idle_low``                ``status_acc_idle`` low with no         182
                                accumulate in flight
==============================  ======================================  =======

A run stops at its 200th error. Three cases are the survivors' own changes,
made in every slice rather than in one: ``ready_before_primed`` (slice 2's
``primed`` stuck at 1 in ``status_ready``), ``pair_busy_low`` (slice 2's pair
busy stuck at 0) and ``gather_high_out_of_reset`` (slice 4's
``gather_out_valid`` taking 1 outside reset). On the first two only the
monitor reports, and the bench's own comparisons pass. On the third the gather
crossbar's assertion (no row comes unasked) reports too, 23 times, but the
mutant runs leave every assertion out, which is why that survivor lived on
runs T6 and T9 as well. ``pair_busy_low`` needs ``+test=random +seed=1``. On
the workload the loop is busy behind every waiting product, and that case was
not caught there. Verilator builds of
``reset_gather``, ``ready_before_primed`` and ``pair_busy_low`` stopped on
the same assertions.

Mutants
-------

``taskset -c 4-9 signoff run signoff/sge_top.toml --only mutants --out
build/so_mutants_monitor`` ran with the monitor listed in ``design.json``
and took 13 minutes::

    OPEN  mutants      1 of 2 items passed, 778 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF PARTIAL sge_top (not signed off): 0 passed; open: mutants

=====================  ==============  ==============
Draw                   T9 sign-off     This run
=====================  ==============  ==============
All modules            25 of 30        25 of 30
Control logic          19 of 20        19 of 20
=====================  ==============  ==============

The same five survived. The command builds its mutant bench from one
flattened ``sge_top`` module, with no ``sge_slice`` instance left in it. The
monitor's file was compiled, but the bind found nothing to bind to, and the
built model has no monitor instance. No mutant run can see a slice port from
the testbench.

====  =========================================  =================================
No.   Survivor                                   Reason in this run
====  =========================================  =================================
0     loop's sticky constant (u_slice1)          no run failed; ``make
                                                 mutant-proofs`` (not rerun
                                                 here) proves it changes no sum
1     pair adder's shift for a leading one at    no run failed; ``make
      bit 4 (u_slice5)                           mutant-proofs`` (not rerun
                                                 here) proves it unreachable
4     u_slice2 ``primed`` stuck at 1 in          no run failed, no monitor in the
      ``status_ready``                           flattened top, proof undecided
5     u_slice2 pair busy stuck at 0              no run failed, no monitor in the
                                                 flattened top, proof undecided
11    u_slice4 ``gather_out_valid`` held high    no run failed, no monitor in the
      outside reset                              flattened top, proof undecided
107   u_slice6 index-list read enable held on    no run failed (control draw,
      (control draw)                             which passes at 19 of 20)
====  =========================================  =================================

The proofs on 4, 5 and 11 ended with empty logs under the command's 20 s CPU
limit. The draw stays at 25 of 30 and ``sge_top:mutants`` stays open.

What is not covered
-------------------

- The monitor does not run in the sign-off command's bench, coverage, mutant
  or gate-level runs, since ``design.json`` does not list it. It runs only in
  ``make slice-monitor-bench`` and the self-test, in the simulator.
- ``req_out_valid`` and ``grad_valid`` are checked only in reset. Their
  timing depends on the index list and on the gradient credits, which the
  monitor does not model. The data on ``gather_out`` is not checked.
- The relations assume that the slice's root clock gate is open, and the
  monitor does not look at ``ctrl_clock_en``.

A run of the mutant check alone with ``patience = 10`` in a copy of the top's
configuration (``--out build/so_mutants_p10``, 1,067 s) gave the same draw
and verdicts, 25 of 30. The survivors' proof commands (``proofs/*.log.cmd``)
still carry a 20 s CPU limit, so the setting does not reach them. It was not
kept.

