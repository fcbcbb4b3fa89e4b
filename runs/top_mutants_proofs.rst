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
4      slice 2's ``status_ready``    ``m4_closed``     proved      step 29
       before its row queue is
       primed
5      slice 2's pair busy stuck     ``m5_owner``,     not proved  step 15, step 53;
       at 0                          ``m5_issue``,                 steps 45 and 51
                                     ``m5_leave``                  (``m5_leave``)
11     slice 4's                     ``m11_gather``,   proved      step 27; steps 23,
       ``gather_out_valid`` held     ``m11_control``               23 and 35
       high outside reset
=====  ============================  ================  ==========  =====================

Since commit d40279d (the top's control register gates) the command draws
a different 30 from the changed RTL. Survivor 4 is now proved equivalent by
the command itself and redrawn, survivor 11 is numbered 12, and survivors
0, 1 and 5 are unchanged, so 26 of 30 are caught and the draw meets its
85% bar. No bench or test changed, and survivor 5 is still masked only under
the unproved assumption below. The proofs above ran again on that RTL and
all passed.

Times are from one ``make mutant-proofs`` run on three cores (9 min 4 s in
all, at commit f164c31 with the harnesses of survivors 4, 5 and 11 added, on a
machine also running a release sign-off). ``m11_gather`` took 4 min 12 s and
its control 5 min 18 s in a run of their own on one core each, the
``m5_leave`` cover 394 s, the ``m11_control`` cover 213 s, and every other
job under a minute. The run passes only when every job gives its expected
verdict, and a job without a verdict (error or time-out) fails it.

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

It takes two properties of the request crossbar's registers for slice 4 as
given, from the fourth edge on:

- A grant comes with a request whose operation is accumulate or unload.
- While a grant or request is in the registers, the clock enable is high,
  ``clocks_ready`` is high and the hold count is 8.

Since commit 40f9538 ``clocks_ready`` already requires ``clock_en``, so the
second property holds one redundant term, and ``m11_gather`` needs it in no
other form. On the current RTL ``m11_gather`` proves in 4 min 12 s and its
control fails at step 27 in 5 min 18 s (PDR, one core each).

The control holds the mutant's valid at 0 instead of 1, with the invariant
that the mutant's valid covers the design's left out. PDR finds a grant for
slice 4 that the two crossbars return differently, at step 27 (about 13 clock
edges).

``m11_control`` proves both properties, and the crossbar's own assertion that
loads come only while no group is in flight. It holds the real reset and clock
control, register block, issue control, router link with its load and unload
units, request crossbar with its group queue, and gather crossbar, wired as in
``sge_top``. The ring node, the slices and the weight-gradient link are left
out. Every input is a free port of the harness: ``rst_n`` after the first
three edges, ``scan_en``, the register bus, the router's receive side and
``router_tx_tready``, the slices' ``req_out_*``, ``status_ready``,
``status_acc_idle``, ``gather_out_valid`` and ``gather_out_data``, and
``beat_sent`` and ``last_beat``. As in ``m11_gather``, ``clk`` is a free input
of the wrapper, and the properties are checked from the fourth edge on in
exactly the form that ``m11_gather`` assumes.

k-induction (smtbmc with Yices) proves it at depth 4 steps in 5 s. The
invariants are those of the clock gate proof (record *Proof that commands meet
open slice gates*) without the term of its slice control unit, the reset
sequence of the first edges, and four of our own:

- A load in the router link's output stage comes while the link is still in
  LOAD or UNLOAD, and so while the issue control is idle. With the clock gate
  invariant that no group is in flight outside a layer, this gives the load
  assertion, and a grant and a load never meet at one owner.
- A request or a grant in the crossbar's output registers comes with the hold
  count at 8, because each is sent one edge after a demand.

In a trial without these four terms, induction at depth 20 steps failed on the
grant property.

Each control is the RTL with one line edited, made at run time and checked to
differ in that line only. It runs its property alone from reset, without the
invariants:

=================================================  ==================  ====
Edit                                               Fails               Step
=================================================  ==================  ====
request crossbar grants loads as well as unloads   grant property      23
router link busy only while a header is taken      clock property      23
router link takes a header while a layer runs      load assertion      35
=================================================  ==================  ====

In the first trace a one-beat load to slice 4 leaves a grant with operation
LOAD. In the second a load request reaches slice 4 with the hold count at 5. In
the third a load enters the crossbar while the issue control is in ISSUE with a
group in its delay line. A cover run under the same harness reaches a load
request and an unload grant at slice 4 at step 23, and an accumulate grant at
step 43, so no property holds only because its case cannot occur.

``m11_reset`` checks the reset of ``m11_gather``, whose free inputs are
undriven internal variables. It instantiates the harness unchanged under its
own environment and proves by PDR what the core reset has cleared after each
of the first edges:

=====  ========================================================================
Edge   Registers
=====  ========================================================================
2      core reset high
3      ``slice_rst_n[4]``, ``clock_en``, hold and on counts, the modelled
       crossbar output registers, both gather crossbars' delay lines and
       outputs, all low
4      slice 4's reset register high, its clock enable register low
5      slice 4's ``start`` and ``issue``, the owner's request and return
       valids, both copies of ``gather_out_valid``, all low
=====  ========================================================================

Its control asks for slice 4's reset register one edge early and fails at
step 5. In its cover trace (step 13) the harness's ``rst_n`` and the reset
controller's input are equal at every step, so the hazard found in the first
``m5_owner`` does not arise here.

Mutant 11 is therefore proved unobservable at the top's ports. The result
counts only when ``m11_control`` and ``m11_reset`` prove in the same run as
``m11_gather``, and ``make mutant-proofs`` reports survivor 11 as failed
otherwise. This does not change the sign-off command's own count of the
draw, which still lists it as a survivor.

Not proved for mutant 11:

- The two harnesses are joined by the top's wiring: the registers that
  ``m11_gather`` models with free next values are those of the request
  crossbar in ``m11_control``, on the same clock controller. This is read
  from ``sge_top``, not proved.
- The ring node, the slices and the weight-gradient link are free inputs in
  ``m11_control``. This allows more behaviour, so it cannot hide a violation,
  but nothing about those units is proved.
- The proofs are on the RTL with a behavioural gate model, not on the netlist.

Mutant 4
--------

Mutant 4 takes ``primed`` as 1 in the ``primed || queue_full`` term of slice
2's ``status_ready`` (``sge_replay``, line 156). After a ``ctrl_start`` the
bit can then rise before the row queue is full. In ``sge_top`` the eight
``status_ready`` bits go only to the issue control, which registers them
(``ready_q``) and reads them only as their AND, in PRIME once ``settled``.
Slice 0's bit is in the same AND, and slice 0's replay takes the same start,
issue and layer settings as slice 2's, so it holds the AND low until slice 2's
row queue is full as well. We prove this with the real issue control closing
the loop, so no rule of the issue side is assumed.

The harness ``m4_closed`` holds the real RTL of these units:

=============================  ================================================
Unit                           Role in the proof
=============================  ================================================
``sge_reset_ctrl``             core reset and the slice reset registers, from
                               a free ``rst_n``
``sge_clock_ctrl``             ``clock_en`` to the slices, ``clocks_ready`` to
                               the issue control
``sge_issue_ctrl``             layer sequence, ``ctrl_start``,
                               ``ctrl_issue_en``, ENTRIES and ROWS
``sge_slice_ctrl`` (two)       the control units of slices 0 and 2, each with
                               its root gate, reset and port registers
``sge_replay`` (slice 0)       slice 0's replay, whose ``status_ready`` is bit
                               0 of the issue control's input
``sge_replay`` (shadow)        slice 2's replay as designed, driving nothing
``sge_replay_m4``              slice 2's replay with the mutant, bit 2 of the
                               issue control's input
=============================  ================================================

The shadow and the mutant run on slice 2's control unit and take the same
loads. The mutant is a copy of ``rtl/sge_replay.sv`` made at run time with
line 156 edited and the module renamed, and the run stops unless exactly
those two lines differ. The other six bits of the issue control's
``status_ready`` are free. So is every other input, in every step: ``rst_n``
after the first three edges, ``scan_en``, START, ENTRIES and ROWS,
``link_busy``, ``status_acc_idle``, ``group_leave``, ``beat_sent``,
``last_beat`` and the loads of both slices. Memory read data is free in every
cycle and on its own for each replay. Every free input is a port of the
harness, and the script's ``setundef`` finds only those ports (with the unused
bits of ``slice_rst_n``) and the index memories' read data. The gates are
modelled as in the other harnesses, and the proof runs under multiclock, two
steps to a ``clk`` cycle.

The cuts and why they are sound:

- START, ENTRIES and ROWS are free rather than driven by the register block,
  ``link_busy`` rather than by the router link, and ``group_leave``,
  ``beat_sent``, ``last_beat`` and ``status_acc_idle`` rather than by the
  crossbars, the weight-gradient link and the owners. Free inputs allow every
  sequence that those units make, and more. With ``group_leave`` free, for
  example, the drain and the layer end can come on the edge after the last
  issue, so the slices may take the last ``ctrl_issue_en`` in IDLE. The
  invariants allow for it.
- Loads are free at every edge, not only between layers, and the shadow and
  the mutant read their memories independently, which again allows more than
  one slice 2 can do. A replay's control state depends on the data only
  through an entry's ``row_first`` bit, which moves the row queue on.

In ``sge_top`` every slice takes the same ``clk``, ``scan_en``,
``clock_en``, ``ctrl_start``, ``ctrl_issue_en``, ``ctrl_entries`` and
``ctrl_rows``, and ``sge_reset_ctrl`` loads each ``slice_rst_n`` bit from
``!core_rst`` at every edge. The control units of slices 0 and 2 therefore
hold the same reset and ``clock_en_q`` from the second edge after power-up,
and their gates latch the same enable. The reset holds the gates open, so the
first edge in slice reset clears ``start`` and ``issue`` in both and loads the
same ENTRIES and ROWS. From then on the two units are equal. The harness holds
both units, so this is checked (``slice_units`` below), not taken as given.

Every check starts at the first slice edge in reset that follows a core reset
from ``rst_n``. The assertions, proved together by k-induction:

=========================  ====================================================
Assertion                  Holds in every step
=========================  ====================================================
``ready_and``              The AND of the issue control's ``status_ready``
                           equals the AND with the shadow's bit in place of
                           the mutant's.
``ready_read``             In PRIME with ``settled``, where the issue control
                           reads ``&ready_q``, it equals the AND taken with the
                           shadow one edge earlier.
``ready_unread``           After a core reset the issue control stays in IDLE
                           or CLOCKS until the first slice edge in reset.
``issue_while_ready``      An issue reaches the replays only while slice 0's
                           replay is primed, has entries left and sees no
                           start. This is the replay's own rule, which
                           ``m4_lockstep`` assumes.
``slice_units``            The control units of slices 0 and 2 pass the same
                           edges and hold the same reset, ``clock_en_q``,
                           ``start``, ``issue``, ENTRIES and ROWS.
``replay_reset``           After every slice edge taken in reset, all three
                           replays hold their reset values (entry pointer all
                           ones, ``read_valid``, ``primed``, ``status_ready``,
                           row queue count and ``fetch_pending`` 0).
``induction_invariants``   The invariants below.
=========================  ====================================================

The invariants:

- Clock control, as in the record *Proof that commands meet open slice
  gates*: an ``on_count`` of k means that ``clock_en`` was high in the last k
  cycles, and the slice's ``clock_en_q`` is ``clock_en`` one cycle late. While
  ``clock_en`` is high ``slice_rst_n`` is high too, and one cycle later the
  slice's own reset is low.
- Layer: in PRIME, ISSUE and FINISH the clocks are settled and the slice's
  ENTRIES equal ``ctrl_entries``. ``ctrl_start`` and ``ctrl_issue_en`` come
  only in their own states. In PRIME the slots left equal ``ctrl_entries`` and
  the settle count is no more than the edges since ``ctrl_start``, and in
  ISSUE and FINISH at least four edges have passed since it.
- Issue: the slice's ``start`` is high only in the second cycle of PRIME and
  its ``issue`` only in ISSUE, FINISH or IDLE, never both, and either only
  with ``clock_en_q`` high. Slice 0's replay is primed in ISSUE and FINISH and
  while an issue is on its way. The issues that slice 0 has still to take (the
  slots left in ISSUE, ``ctrl_issue_en`` and the slice's ``issue``) never
  outnumber the entries it can still read. From the second cycle of PRIME its
  entry pointer is at ENTRIES - 1, and from the third a high ``ready_q[0]``
  means that it is primed and not done, as its ``status_ready`` always does.
- Lockstep: the three replays hold the same entry pointer, ``read_valid`` and
  ``primed``, and the same row queue count and ``fetch_pending`` until they
  are primed. ``read_valid`` implies ``primed``. Slice 0's ``status_ready``
  equals the shadow's, and the shadow's implies the mutant's.

A trial run without the invariants (``NO_INVARIANTS``, not in the script)
failed induction at depth 20 steps on ``ready_and``.

From the AND to the ports: the mutant changes only the next value of slice
2's ``status_ready``, whose only reader is ``ready_q[2]``, and ``ready_q`` is
read only through its AND. Take the design and the mutant from one state after
a core reset, under the same inputs. While the AND that the issue control
reads is the same in both, every other register holds the same value in both,
and so does every output. The harness allows every behaviour of the mutant's
issue control and of slices 0 and 2, with the shadow standing for the
design's slice 2, so ``ready_read`` and ``ready_unread`` show that the AND
read is the same at every edge after the first core reset. Survivor 4 is
therefore proved to change no output of ``sge_top`` from the first core reset
on. The step from the AND to the ports is this argument from the RTL, not a
proof on two whole tops.

The run below ran the three survivor 4 jobs on their own, with the code that
``tests/mutants/run.sh`` runs them with, on two cores (``taskset -c 6-7``), on
the working tree of commit 4733838 (whose RTL is that of commit 40f9538), with
sby 0.68, Yosys 0.69 and the smtbmc engine with Yices::

   PASS m4_closed control: failed as expected, ready_read from reset at step 29, 4 s
   PASS m4_closed cover: 6 of 6 reached, 14 s
   PASS m4_closed prove: proved by k-induction, 2 s
   PASS survivor 4: m4_closed proved, its control failed and every cover was reached

=========  ===========================  ==============  ==========  ======
Job        Issue control reads          Verdict         Depth       Time
=========  ===========================  ==============  ==========  ======
prove      slice 0, mutant, six free    proved          8 steps     2 s
control    mutant, six free             fails           step 29     4 s
cover      slice 0, mutant, six free    6 of 6 reached  step 47     14 s
=========  ===========================  ==============  ==========  ======

At depth 4 steps induction fails on ``slice_units``, at 6 the proof closes,
and the script uses 8.

The control takes slice 0's bit out of the AND (a 1 stands in its place in
both ANDs) and asserts only ``ready_read``. It fails from reset at step 29. In
the trace the slices take ``ctrl_start``, the mutant's bit rises while its row
queue is still filling, and the issue control, settled in PRIME, reads an AND
of 1 where the AND with the shadow is 0. The mutant is therefore live in the
harness, and only slice 0's bit masks it.

The cover run reaches from reset a slice edge in reset on both control units
(step 7, where all three entry pointers go from their power-up value to all
ones), the mutant's bit high while the shadow's is low (step 27), the PRIME
exit (step 37), a layer end (step 41), an issue taken by the slices (step 43)
and slice 0's row queue count apart from the shadow's after issues (step 47).
So neither the reset, the mutant, the issue path nor the free memory data is
cut off in the harness. ``replay_reset`` proves the reset in every state, which
the earlier harnesses did not check.

``m4_lockstep`` is unchanged. Its issue assumption is ``issue_while_ready``,
proved here.

Not proved for mutant 4:

- Nothing is claimed before the first core reset. Both designs start in an
  arbitrary state, and the issue control may read the AND before that reset.
- The step from the AND to the ports is argued from the RTL, as above.
- The proof is on the clock controller of commit 40f9538. On the released
  controller (commit ce5e2d0, made by the sed of the clock gate proof's
  control) induction fails on the invariants, because a running layer no
  longer implies settled clocks. A bounded run of the other assertions
  without the invariants found no failure up to step 86 and was stopped at 20
  minutes. Mutant 4 is not proved for the released RTL.
- The bounded part reaches only short layers. Longer layers and other ENTRIES
  rest on the induction alone.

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
edges after the edge that raises ``ctrl_drain``, and this is still not
proved. The bench saw it at eight edges or more (``runs/top_mutants_catch.rst``),
and a bounded check of the whole top without its ring node (``m5_beat``, eight
real slices, both crossbars and the weight-gradient link, not in the run)
found no violation up to step 67 before it was stopped at 24 minutes.

A bound on the drain after the last issue cannot give the assumption,
because eight queued groups that each send every source to one owner hold the
drain back by tens of edges while a null slot's gradient reaches the beat 13
edges after its issue. The argument runs over the groups instead. Number them
in issue order, let group g leave the request crossbar in cycle L(g) and slice
s's slot g enter the lanes in cycle x(g, s). Then some slice has x(g, s) of at
least L(g) - 1. If group g takes a grant in L(g), that slot's row returns five
crossbar edges later. If it takes none, it came from the input stage into an
empty queue four edges after its issue, and every slot enters the lanes at
least three edges after the issue, or it follows the group ahead by one edge,
and slots enter the lanes in order, one a cycle. A gradient needs ten more
edges to the beat, so the last beat would come at least nine edges after the
cycle that raises the drain, against the six that ``m5_issue`` needs.

``m5_leave`` proves two steps of this on the real reset and clock control,
register block, issue control, router link and both crossbars, with every
input a free port (``last_beat`` and ``scan_en`` among them). A group leaves
without a grant only from the input stage into an empty queue or on the edge
after the group ahead left (``leave_order``), and a requester's
``gather_in_valid`` comes only on the fifth crossbar edge after a grant of that
source (``return_order``). k-induction proves both at depth 24 steps in about
30 s. The controls drop the queue case and ask for the row one edge early,
and they fail from reset at steps 45 and 51. The cover run reaches a leave
with a grant (step 41), a quiet leave from the input stage (step 41), a quiet
leave of the last group from the queue (step 45) and a returned row (step 51),
all inside a layer, in about 6 minutes. ``make mutant-proofs`` runs all four
jobs as lemmas; they give no verdict on survivor 5.

Not proved for mutant 5:

- The slice side: a slot enters the lanes no earlier than three edges after
  its issue, in order and one a cycle, and a nonzero slot only with a return
  that belongs to its own grant.
- The gradient path: the landing queues, lanes and buffers are empty when a
  layer starts, and each slice sends exactly one gradient for each slot, so
  the layer's last beat takes every slice's last gradient.
- The induction over groups is argued from the RTL, not checked, and the
  crossbar edges are taken as ``clk`` cycles during a layer.

Survivor 5 is therefore masked under one unproved assumption, not proved.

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
  small test of the same pattern did not show it. The reset of
  ``m11_gather`` is checked by ``m11_reset``, and ``m4_closed`` proves the
  reset of its replay units (``replay_reset``); that of ``m4_lockstep``,
  which ``m4_closed`` replaces as the proof of survivor 4, has not been
  checked in a trace.
