Proofs for the top's surviving mutants
=======================================

Five of the 30 mutants that the sign-off command draws over the top survive
every bench run. We prove, one mutant at a time, that the change cannot reach
an output of ``sge_top``. The sign-off command's own proof works on the whole
flattened top and gives up after its time limit. The project's equivalence
checker compares a netlist with its RTL register by register, which cannot
show masking that holds only over reachable states, so these proofs use
property checking on small harnesses that instantiate the real RTL modules.
``make mutant-proofs`` runs them all, and each proof has a control that must
fail, so that the harness is seen to find a difference where one exists.

=====  ============================================  ==========================  ==================
No.    Survivor                                      Harness                     Result
=====  ============================================  ==========================  ==================
0      loop's sticky constant (u_slice1)             ``miter_m0``                proved
1      pair adder's shift for a leading one at bit   ``miter_m1``                proved for the
       4 (u_slice5)                                                              adder's operands
4      slice 2's ``status_ready`` before its row     ``m4_lockstep``             lockstep proved,
       queue is primed                                                           masking not proved
5      slice 2's pair busy stuck at 0                none                        not proved
11     slice 4's ``gather_out_valid`` held high      ``m11_gather``              proved under three
       outside reset                                                             assumptions
=====  ============================================  ==========================  ==================

Mutant 11
---------

The gather crossbar takes a slice's row only when its delayed grant for that
slice is set and the slice's ``gather_out_valid`` is high (``sge_gather_xbar``,
``select_valid_now``). If the grant line implies the valid in every reachable
state, a valid held high changes nothing. The harness ``m11_gather`` holds
the top's reset control (``sge_reset_ctrl``), slice 4's control unit
(``sge_slice_ctrl``), its ``sge_owner`` with the pair stage and loop, and the
gather crossbar, with the
memories' read data and the other slices' gather outputs free in every cycle.
It proves by k-induction (depth 20, 2 s) that ``select_valid_now[4]`` implies
slice 4's ``gather_out_valid`` from the seventh edge on. The control checks
``select_valid[1]``, one edge early, and fails in the base case at step 12.

The proof assumes three things that the harness does not build:

- A grant for slice 4 comes with an accumulate or unload request at the
  slice's request port on the same edge. In the request crossbar both
  registers (``grant_valid`` and ``req_in_valid``) load on the same edge from
  the same grant, and a load request never meets a group grant. The latter
  follows from the crossbar's assertion that loads come only while no group
  is in flight, which no bench run has broken (a failed assertion fails the
  run), but which is not proved.
- No grant comes within four edges of a core reset.
- Every clock gate is open: the harness runs on one clock, with the gate
  cells passing the clock unchanged.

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

No harness was finished. Mutant 5 lets slice 2 report ``status_acc_idle``
while a product waits in its pair stage and the loop is empty. After the
last group's drain the held product leaves at most two edges later, so the
issue control would see a wrong idle bit only four or five edges after the
drain, the first two edges at which it can end the layer. The layer also
needs its last weight-gradient beat, which follows the last group's gradients
through the outstanding queue, the lanes (five edges), the gradient buffer and
the link, and so comes later than that. This is reasoning, not proof.
