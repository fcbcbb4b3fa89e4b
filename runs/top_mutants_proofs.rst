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
4      slice 2's ``status_ready`` before its row     none                        not proved
       queue is primed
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
  the same grant, and a load request never meets a group grant, which is an
  assertion of the crossbar checked in every bench run, not proved.
- No grant comes within four edges of a core reset.
- Every clock gate is open: the harness runs on one clock, with the gate
  cells passing the clock unchanged.

Mutants 4 and 5
---------------

No harness was finished for these two. Mutant 4 changes only slice 2's
``status_ready``, and only towards 1, and the issue control reads the eight
ready bits only as their AND while it primes a layer. It would be masked if
every slice's ``status_ready`` were equal in every reachable state, since all
slices take the same start, issue and layer settings. Mutant 5 lets slice 2
report ``status_acc_idle`` while a product waits in its pair stage, and the
issue control reads the idle bits only to end a layer, four edges after the
last group's drain. Both arguments are reasoning, not proof, and are listed as
such.
