Proofs for the top's surviving mutants
=======================================

Five of the 30 mutants that the sign-off command draws over the top survive
every bench run. We prove, one mutant at a time, that the change cannot reach
an output of ``sge_top``. The sign-off command's own proof works on the whole
flattened top and gives up after its time limit. The project's equivalence
checker compares a netlist with its RTL register by register, which cannot
show masking that holds only over reachable states, so these proofs use
property checking on small harnesses that instantiate the real RTL modules.

Each mutant copy is made at run time from the RTL file by a one-line edit, and
the run stops if the edit no longer matches, so no copy can drift from the RTL.
Memory read data is free in every cycle. Where a harness holds clock gates,
the gate cell is modelled as the library builds it (an enable latch that is
open while the clock is low, and an AND), and the proof runs with every clock
edge modelled (multiclock), so a gated register sees only the edges that its
gate passes. ``make mutant-proofs`` runs every proof and its control, three at
a time on the cores that ``FLOW_THREADS`` gives.

=====  ============================  ================  ==========  =====================
No.    Survivor                      Harness           Verdict     Control fails at
=====  ============================  ================  ==========  =====================
0      loop's sticky constant        ``miter_m0``      proved      SAT model, at once
       (u_slice1)
1      pair adder's shift for a      ``m1_pair``       proved      step 2
       leading one at bit 4
       (u_slice5)
4      slice 2's ``status_ready``    ``m4_lockstep``   not proved  step 9
       before its row queue is
       primed
5      slice 2's pair busy stuck     ``m5_owner``,     not proved  step 15, step 53
       at 0                          ``m5_issue``
11     slice 4's                     ``m11_gather``    not proved  step 27
       ``gather_out_valid`` held
       high outside reset
=====  ============================  ================  ==========  =====================

Times are from one ``make mutant-proofs`` run on three cores (5 min 14 s in
all): ``miter_m0`` under a second, ``m1_pair`` 48 s (control 29 s),
``m11_gather`` 185 s (control 282 s) and ``m4_lockstep`` under a second.
The survivor 5 harnesses take 1 s and 19 s (controls 1 s and about 40 s).

Mutant 0
--------

The mutant compares the trailing-zero count of operand ``a`` in the align
stage of the loop's lane 1 with 25 instead of 24. In ``sge_acc_loop`` each
lane is the align stage, a plain register (``aligned_q``), the norm stage and
the sum register, with no enable or reset, and ``aligned`` drives nothing but
``aligned_q``. The lane's sum two edges after its operands is therefore the
norm stage applied to the align stage, whatever state the lane starts in. The
miter ``miter_m0`` holds both halves of the design and of the mutant, with
both 32-bit operands free, and compares the 32-bit sums. SAT proves them equal
for every pair of operands. This is the whole lane, so no context is needed.

The control moves the threshold of the same sticky bit (``+ 6'd2`` for
``+ 6'd3``). SAT finds a pair of operands (``a`` = 0xEC04DD40, ``b`` =
0x7000435D) whose sums differ.

Mutant 1
--------

The mutant sets the norm stage's shift to 31 when the leading one of the sum
is at bit 4, in lane 1 of slice 5's pairing stage. The pair adder's operands
are formed inside ``sge_acc_pair``: each is a product's top 24 bits with a
zero low byte, and the second is -0 for a single. Sums of two such numbers
never have their leading one at bit 4, but the earlier miter took that form as
given. The harness ``m1_pair`` now holds two whole ``sge_acc_pair`` units,
the design and a copy whose lane 1 takes the mutant adder, with every input
free (``rst``, valid, column, drain and all 96 product bits). Both start in
one common state. The proof (PDR) shows that every register but the lane sums
agrees at every edge, and that every output (``emit_valid``, ``emit_column``,
``holding``, all 128 ``operand`` bits and ``busy``) agrees from the second
edge on. The first edge is left out because an align register may power up
holding a sum that no operands give. Because the operands are free, the
multipliers ahead of the stage are covered as well.

The control puts the same change at bit 11, which these operands can reach
(two products one unit apart). Bounded model checking finds a difference at
step 2.

Mutant 11
---------

The mutant holds slice 4's ``gather_out_valid`` high at every slice clock edge
outside reset. The gather crossbar takes an owner's row only where its delayed
grant for that owner is set and the owner's valid is high, so the mutant is
masked if the delayed grant implies the design's valid at every edge at which
the gather clock runs. That needs three things: the grant and the accumulate
or unload reach the owner on the same edge, the slice's root gate and the
crossbar's stage gates pass the same edges while a grant is in flight, and a
reset takes both down in order.

``m11_gather`` is a miter. It holds the top's reset control, its clock control
with all three stage gates, slice 4's control (root gate, reset and clock
enable registers) and its whole owner, and two gather crossbars, one fed with
the design's valid and one with the mutant's. The two designs share every
other register, because the mutant changes only the next value of this one
register. The request crossbar's output registers are modelled with free next
values on the crossbar's gated clock. The clock demand, ``scan_en`` and the
other owners' gather outputs are free. Both crossbars start in one state, the
core reset is low for the first three edges, and every output of both
crossbars (``gather_in_valid``, ``gather_in_data``, ``unload_valid``,
``unload_data``) is compared from the fourth edge on. PDR proves it, together
with the invariants that tie the grant delay line to the owner's pipeline.

It takes as given two properties of the request crossbar's registers for
slice 4, which the old harness also stood on in another form:

- A grant comes with a request whose operation is accumulate or unload.
- While a grant or request is in the registers, the clock enable is high,
  ``clocks_ready`` is high and the hold count is 8.

The harness ``m11_control`` states both, and the crossbar's own assertion that
loads come only while no group is in flight, against the real reset and clock
control, register block, issue control, router link, request crossbar and
gather crossbar, with the ring, the slices' requesters and the weight-gradient
link free. It has not decided. PDR ran for an hour without a result, and
k-induction (depth 12) fails its step. The invariants that it needs relate
the issue control's counters (slots and groups left, groups in flight) to the
crossbar's queue, and the unload unit's counts of rows issued and returned to
the requests in the crossbar and the gather pipeline. Without the last one the
harness finds a false failure: with unload returns free, the router link ends
an unload early and drops its busy flag while rows are still to be requested.
``make mutant-proofs`` therefore does not run ``m11_control``, and mutant 11
is not proved.

Compared with the old proof, the open clock gates and the rule that no grant
comes within four edges of a core reset are gone: the gates gate, the core
reset may come at any edge after the first, and ``scan_en`` is free. What
stays open is the pair of crossbar properties above.

The control holds the mutant's valid at 0 instead of 1, with the invariant
that the mutant's valid covers the design's left out. PDR finds a grant for
slice 4 that the two crossbars return differently, at step 27 (about 13 clock
edges).

Mutant 4
--------

Mutant 4 changes only slice 2's ``status_ready``, and only towards 1. The
issue control reads the eight ready bits only as their AND, and every slice
takes the same start, issue and layer settings from the same top registers
(the slice reset registers are separate but load the same value). If every
slice's ``status_ready`` equals slice 0's in every reachable state, the AND
cannot change, because slice 0's bit is in it.

The harness ``m4_lockstep`` holds two ``sge_replay`` units on one clock with
shared reset, start, issue, entries and rows, and their own loads and memory
read data, all free. It assumes that an issue comes only while the first
replay is primed, has entries left and sees no start, which is the replay's
own ``issue_while_ready`` assertion. It proves by k-induction (depth 16,
under 2 s) that both units hold the same ``status_ready``, entry pointer,
read valid and primed flag, and the same row queue count until they are
primed. The control asks for equal row queue counts at all times and fails
in the base case at step 9, because an issued entry moves each queue on by
its own data.

Not proved for mutant 4:

- The issue assumption is not proved from ``sge_issue_ctrl``. In the mutant
  the issue control sees slice 2's bit free, but slice 0's bit gates every
  entry to the issue state, so it should hold. A closed-loop harness was not
  finished.
- The equal control inputs of the slices are read from ``sge_top``, not
  proved. The slices' root clock gates share their enable, so they stop and
  start together.

Mutant 5
--------

Mutant 5 ties slice 2's pairing stage ``busy`` to 0, so the slice reports
``status_acc_idle`` while a product waits there. In ``sge_top`` that bit goes
only to ``u_issue.acc_idle_q[2]``, which is read only in ``layer_end``. Two
harnesses split the masking, and both prove by k-induction from reset with a
latch-based gate model and every clock edge modelled (``m5_run.sh``, in
``make mutant-proofs``):

- ``m5_owner`` holds slice 2's control unit with its root gate, driving the
  original ``sge_owner`` and a copy whose ``u_pair.busy`` is tied to 0 after
  elaboration, with every slice input, ``scan_en`` and the memory read data
  free. From the fourth open gate edge after the slice takes a drain, with no
  accumulate after it, the two ``status_acc_idle`` outputs are equal (depth
  24 steps, 1 s). The control, a window of three edges, fails in the base
  case at step 15.
- ``m5_issue`` holds the top's reset and clock control, register block, issue
  control, router link and request crossbar, and slice 2's control unit, with
  the slices' outputs free. It proves that whenever ``layer_end``'s other
  terms hold, slice 2 was already four edges into that window one edge
  earlier, its gate open throughout and no accumulate sent to it after the
  drain (depth 24 steps, 19 s). The control, which lets the last beat come
  one edge earlier, fails in the base case at step 53.

``m5_issue`` assumes that a layer's last beat moves no earlier than five
edges after the edge that raises ``ctrl_drain``, and this is not proved.
The bench saw it at eight edges or more (``runs/top_mutants_catch.rst``). A
bounded check of the whole top without its ring node (``m5_beat``, eight
real slices, both crossbars and the weight-gradient link, not in the run)
found no violation up to step 67 before it was stopped at 24 minutes, which
covers only the shortest layers; its control (no last beat while a layer
runs) fails at step 67. A proof would need the whole gradient path of every
slice with counting invariants across its queues. Survivor 5 is therefore
masked under one unproved assumption, not proved.

Found on the way
----------------

- An induction counterexample of ``m5_issue``, confirmed from reset by a
  bounded run (``sby -f -d OUT tests/mutants/m5_issue.sby start_gap``, fails
  at step 31 in 6 s), shows a ``START`` taken on the cycle at which the
  clock controller's eight-cycle hold runs out. ``clocks_ready`` is then still
  high for one cycle while ``clock_en`` is already low, so ``ctrl_start``
  meets the slices' closed root gates, and the slices never take ENTRIES and
  ROWS. That breaks the interface's rule that ``ctrl_clock_en`` rises four
  cycles before a ``ctrl_start``. The ``START`` in the trace keeps the
  register table's rules. A directed testbench then showed the hang on the
  whole top in the simulator (``runs/start_clock_gap.rst``).
- In a first version of ``m5_owner`` the free inputs were internal variables
  without a driver, as in ``m4_lockstep`` and ``m11_gather``, and the slice
  reset register then took a free value of its own, so the reset assumption
  did not reset it. Making the free inputs ports of the harness cured it. A
  small test of the same pattern did not show it, and the reset of the
  ``m4_lockstep`` and ``m11_gather`` harnesses has not been checked in a trace.
