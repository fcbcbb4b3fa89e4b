Survivors 4 and 5 of the top's mutant draw at the ports
=======================================================

Two of the five survivors of the top's draw change a status output of slice 2.
Survivor 4 lets ``status_ready`` rise before the row queue is primed
(``primed`` taken as 1 in ``sge_replay``), and survivor 5 ties the pairing
stage's ``busy`` to 0, so that ``status_acc_idle`` is high while a product
waits in the pairing stage and the loop is empty. We tried to find stimulus
that carries either change to a port of ``sge_top``, so that a bench run could
catch it. We found none, and the bench, the RTL and ``design.json`` are
unchanged.

Where the two bits go
---------------------

In ``sge_top`` both outputs go only to the issue control, which registers
them (``ready_q``, ``acc_idle_q``) and reads each only as the AND of the eight
slices:

=====================  ==============================================  =========================
Register               Read in                                         Effect
=====================  ==============================================  =========================
``ready_q``            ``STATE_PRIME``, with ``settled``               move to ``STATE_ISSUE``
``acc_idle_q``         ``layer_end``, with ``STATE_FINISH``,           ``RUNNING`` falls, ``DONE``
                       ``drain_seen``, ``settled`` and ``beats_done``  rises, router link opens
=====================  ==============================================  =========================

``STATUS``, ``LAYER_CYCLES`` and ``STALL_CYCLES`` take neither bit. They see
``layer_active``, ``layer_end``, ``stall`` and ``last_beat``, so a difference
reaches them, the router link and the clock enables only through a changed
PRIME exit or a changed layer end.

Mutant 4 only raises slice 2's bit, and only between a layer's start and the
edge at which the row queue fills. Slice 0's bit is in the same AND, and the
replay units of two slices with the same control inputs hold the same
``status_ready`` in every reachable state (``m4_lockstep``, run record *Proofs
for the top's surviving mutants*). The PRIME exit therefore waits for slice 0
whenever it would wait for slice 2.

Mutant 5 only raises slice 2's bit while a product sits in the pairing stage.
When the drain is taken at edge d, the last product is released at d or d+1
(interface, section *Accumulates and status_acc_idle*) and has left the
pairing stage after edge d+3, so a wrong bit is seen in ``acc_idle_q`` at
edge d+4 at the latest. The layer end also needs ``beats_done``, which is set
on the edge at which the last beat moves, at d+8 or later, so the first
layer end reads ``acc_idle_q`` as seen at d+8 or later. The drain follows the
last group's grants by one edge, and a group leaves the request crossbar no
earlier than four edges after its issue enable. The last slot's gradient, null
or not, then still passes the replay read, the outstanding queue's head, the
five lane stages, the gradient buffer, the landing queue and the output
register. A group that holds up the last one delays its own gradients by as
much. This is reasoning from the RTL, checked by the figures below, and not a
proof.

Lockstep pair
-------------

We built the original and each mutant side by side in
``build/h2_catch/m4`` and ``m5``. Copies of ``sge_top`` and ``sge_slice``
(renamed ``sge_top_mut`` and ``sge_slice_mut``) lead only ``u_slice2`` to a
copy of ``sge_replay`` or of ``sge_owner`` and ``sge_acc_pair`` with the
change made by ``sed``. A wrapper named ``sge_top`` feeds both tops the same
inputs and drives the bench from the original, so the bench and its twelve
runs are used as they stand. It compares all 522 output bits of the two tops
at every falling edge of ``clk`` and of ``ring_clk`` and counts three things
inside: edges at which slice 2's bit differs, edges at which that difference
is the only thing that holds back the PRIME exit or the layer end of the
original, and edges at which ``layer_end`` differs. Every run was made in the
simulator with the command line of ``tools/slice_monitor.mk``, on cores 4 to
7. The wrapper and the scripts stay in the build folder and are not part of
the repository.

All twelve runs passed the bench on both pairs, with no port difference:

===========================  =======================  ========================
Run                          Mutant 4, edges with     Mutant 5, edges with
                             ``status_ready`` apart   ``status_acc_idle`` apart
===========================  =======================  ========================
``workload``                 4                        0
``random``, seed 1           8                        506
``same_column``, seed 1      8                        0
``arith``, seed 1            8                        160
``backpressure``, seed 1     4                        665
``unload``, seed 1           0                        0
``ring``, seed 1             8                        833
``core_reset``, seed 1       16                       524
``ring_reset``, seed 1       8                        324
``both_resets``, seed 1      8                        74
``random``, seed 2           8                        550
``backpressure``, seed 2     4                        678
===========================  =======================  ========================

No difference fell at an edge where it alone held back the PRIME exit or the
layer end, and ``layer_end`` never differed. Over the 19 layers of these runs
that reached their last beat, the last beat came 15 edges or more after the
drain, except in the layer of 17 null entries of the ring run (8 edges), which
has no product at all. Slice 2's
pairing stage was empty by d+3 in every layer.

Drain-tail stress
-----------------

A copy of the bench with one more test, run on both pairs, went through the
cases that come closest to the window:

- 42 layers of one row and 1 to 25 entries: one slice with a nonzero to owner
  2 in the first slot, followed by 0 to 24 null slots, so that the product
  waits in the pairing stage until the drain, and the same with all eight
  slices sending that slot to owner 2 (eight columns, or one column that
  pairs), which without null slots makes the last group go to owner 2 alone,
- ``wgrad_tready`` held high throughout,
- in every layer an unload of the eight rows of owner 2 sent once the layer
  runs, which the link took on the first edge that it allows, two cycles
  after the last beat, with its rows and the layer's beats checked against
  the model,
- 20 layers of three slots (slice 0 to owner 2) with a core reset of the
  minimum length that reaches the issue control at each edge from about
  three edges before the drain to just past the last beat (four of the 20
  layers reached their last beat first).

Both pairs showed no port difference and no difference in ``layer_end``
(mutant 4: 248 edges with ``status_ready`` apart, mutant 5: 229 edges with
``status_acc_idle`` apart). The 42 layers passed every check of the bench. The
last beat came 15 edges or more after the drain in each of them, and 12 edges
or more after the last edge at which slice 2's pairing stage held a product.
In the reset layers the bench reported 40 errors, all from its own ``ID`` read
behind the ``START`` write, which the core reset cuts off and which the node
then answers with an error, as the interface specifies. Those layers were
compared only at the ports.

Mutant check
------------

The mutant check was run on the unchanged bench (``taskset -c 4-7 signoff run
signoff/sge_top.toml --only mutants --out build/h2_catch/so_mutants -j 4``,
969 s)::

    OPEN  mutants      1 of 2 items passed, 969 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside); ...
    SIGNOFF PARTIAL sge_top (not signed off): 0 passed; open: mutants; ...

=====================  ==============  ==============
Draw                   Run C1          This run
=====================  ==============  ==============
All modules            25 of 30        25 of 30
Control logic          19 of 20        19 of 20
Survivors              0, 1, 4, 5, 11  0, 1, 4, 5, 11
=====================  ==============  ==============

What is not covered
-------------------

- No bounded model check was run. The masking of survivor 5 rests on the
  length of the gradient path through the whole top, which a harness small
  enough for the property checker would cut, and survivor 4 rests on the
  lockstep proof, whose issue assumption is still not proved from
  ``sge_issue_ctrl``.
- The bound of d+8 for the last beat is argued from the RTL and seen in
  simulation, not proved.
- A ``START`` on the first edge after ``DONE`` was not tried. A ring write
  lands some ring cycles after its answer, at an edge that the bench cannot
  choose, and in the stress each ``START`` came several microseconds after
  ``DONE``.
- The ring reset was not swept around the drain. The stress ran with seed 1
  only, and the pairs ran in the simulator only, not under the sign-off
  command's Verilator build.
