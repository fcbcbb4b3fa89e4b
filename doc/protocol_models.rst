Protocol models
===============

We model-check three parts of Rodezite-SGE in Murphi before their RTL is
trusted: the request and return protocol of a layer, the owner's accumulate
pipeline, and the ring-to-core register handshake under both resets. Each model
is synchronous to its clocks and steps one edge at a time, with every register
of the specification as a state variable. Idle fields are undefined, so a read
of a stale field is itself an error. ``make model`` runs ``model/run.sh``, which
builds each model with rumur, compiles the verifier with ``cc -O2 -mcx16``, runs
it on two threads with a five-minute limit, and fails on any error, deadlock,
unreached cover or time-out. It then runs one faulty copy of each model and
fails unless the fault is caught.

Results
-------

The figures below are from the last run of ``model/run.sh`` on the build
machine (two threads). Every cover named in the models was reached.

==================  =======================  ==========  ============  ========
Model               Size                     States      Rules fired   Time
==================  =======================  ==========  ============  ========
``requests``        2 slices, 2 columns,     767,253     1,367,310     65.7 s
                    4 entries a slice
``accumulate``      2 columns, 8 arrivals    173,796     335,619       3.8 s
``ring_handshake``  one access at a time     419,486     4,210,064     8.4 s
==================  =======================  ==========  ============  ========

None of the three models found a counterexample against the specification as
written. What they found are the decisions below, which the specification
leaves open, and the faults that a plausible alternative would have had.

===============================  ==============================  ==================
Faulty copy                      Change                          Caught as
===============================  ==============================  ==================
``requests_early_status``        top reads ``status_acc_idle``   accumulate in
                                 two cycles after the drain      flight at a
                                                                 drained status
``accumulate_no_write_forward``  no forward from the written     stale accumulator
                                 sum                             read
``ring_short_core_reset``        core reset of 16 cycles         write performed
                                                                 twice
===============================  ==============================  ==================

The scenarios behind these faults, and one open outcome of the handshake, are
written out cycle by cycle for the testbench in
``tests/cases/protocol_counterexamples.txt``.

Request and return protocol
---------------------------

``model/requests.m`` follows one layer through the top's issue register, the
slice's issue port and index read, ``req_out``, the request crossbar's input
stage and group queue, the grant (lowest source first, group leaves with its
last grant), the owner's ``req_in``, activation read and ``gather_out``, the
gather crossbar with its select taken from the grant three edges late, and
``gather_in``. On the gradient side it has the outstanding queue, the gradient
buffer, ``grad_valid`` against the slice's credits, the top's landing queue, the
beat assembler, ``grad_credit`` through both port registers, and ``wgrad`` with
a ready that is chosen freely every cycle. Each index entry is chosen freely
when it is read (null, or a nonzero for either owner). Requests carry their
source and group as model tags only.

It checks that every request reaches exactly its owner once, lands in the
accumulator once, and arrives in group order and, within a group, in requester
order. Every return must pair with the requester's oldest nonzero, and every
issue slot must give one beat, in order, with ``tkeep`` matching the entry. A
message in a state that does not expect it (a request outside an issued group,
a return with nothing outstanding, a gather beat without a select, a full queue)
is an error. The layer end must always stay reachable, whatever the ready does.
Because an unload waits only for the drained status, never for the last beat,
the model also checks that every accumulate has landed whenever the top's rule
(four cycles after the drain, every ``status_acc_idle`` high) would allow it.

The credits are scaled down so that they bind often: 2 crossbar groups, a
gradient limit of 3 and 2 gradient credits (8, 32 and 8 in the package). The
lanes' five edges are left out, which shortens the gradient path and leaves
the status rule as the only protection of the unload. The accumulate pipeline is
a pairing register, a product stage and five loop stages, with one column per
owner, because pairing across columns is the second model's job. Start,
``status_ready``, the row queue, loads, unloads, ``LANES`` of 4 and back-to-back
layers are not modelled.

Owner accumulate pipeline
-------------------------

``model/accumulate.m`` has the owner's ``req_in`` register, a product stage, the
pairing register, two pair-adder stages, and the loop: read, two add stages and
write-back into the accumulator bank. The bank behaves like our register-file
model, so a read and a write of one word on one edge return the old word. An
arrival (none or either column) and the drain are chosen freely every cycle,
and nothing ever holds an arrival off.

A sum is kept as its column and the number of terms folded into it, and every
term entering the loop is compared with the next term of a reference that
applies the specification's pairing rule to the arrival order. This checks the
rounding order exactly without any arithmetic. The model also checks that every
operand reads the newest value of its column, from the bank or a forward, and
that two loop operands to one column are at least two cycles apart. At the end
each column must hold exactly the reference's terms. For example, arrivals to
columns 9, 5, 9, 9, 5, 5 must give column 9 the value ``(acc + q1) + (q3 + q4)``
and column 5 ``(acc + q2) + (q5 + q6)``.

Arithmetic, loads and unloads are not modelled, and the multiplier is one
stage.

Ring handshake
--------------

``model/ring_handshake.m`` has the ring half (request register, node state, the
synchronizer of the acknowledge and the synchronizer of the core reset) and the
core half (request synchronizer, acknowledge, write). Each synchronizer
passes a change after 1 to 3 edges of its receiving clock and may miss a
shorter pulse. Between two ring edges there are 10 or 11 core edges, chosen
freely, which is slower than the real ratio of 10.5 and so harder on the
resets. Either domain reset may assert on any edge and stays asserted for at
least 4 ring cycles or 43 core cycles. The ring half is reset by the ring reset
or the synchronized core reset, and the core half by the core reset or the
synchronized ring half reset, as the interface of Rodezite-SGE states under "Resets".

The model checks that a write is performed at most once, that an acknowledge
raised for an access issued before the latest reset of either domain never
completes it, that an acknowledge only completes the access it was raised for,
and that an access can always be completed again after any resets.

Only writes are modelled, because reads and collects differ from them only in
the data. The frame stage, the busy and error answers, and the pin-level reset
synchronizers are left out. Each domain reset is modelled after its own
synchronizer.

Decisions
---------

These readings were needed to write the models. They should go into the
specification.

* ``status_acc_idle`` is low from the cycle after ``req_in`` takes an
  accumulate until its write has landed, so the ``req_in`` port register counts
  as in flight. The top's read four cycles after the drain then has one cycle of
  margin: the model passes with three and fails with two.
* ``ctrl_drain`` reaches every slice, including an owner with no request in the
  last group, and it is registered with ``req_in``.
* A group with no request spends one cycle at the head of the group queue and
  leaves without a grant. If it is the last group it still carries the drain.
* The pairing stage flushes its held product in the cycle after the drain
  reaches it, never in the same cycle. Flushing at once was run as a variant of
  the model (outside ``model/run.sh``): arrivals to one column on three
  consecutive cycles with the drain on the third put the pair and the single one
  cycle apart.
* A single product passes through the pair adder's two stages, so singles and
  pairs keep their order and spacing. If it is added to a zero, that zero must
  be -0, because ``-0 + +0`` gives +0.
* The loop forwards from two places: the second add stage (operands two cycles
  apart) and a register holding the sum written in the previous cycle (three
  cycles apart), because the bank returns the old word on a same-edge read and
  write.
* The ring half's reset takes the core reset itself, never the core half's
  reset. With the core half's reset, each half holds the other in reset from
  power-up, and the model stops reaching any completed access.
* An acknowledge that the core raised before a reset, and that reaches the ring
  half before the reset does, still completes its access, which was performed
  before the reset and only once. A read result that waits in the node can
  then be collected until the core reset reaches the ring domain, and is lost
  after that (interface document, Resets). Leaving every access raised before
  a reset unanswered fails in the model on this window and on a ring reset
  that asserts on the edge at which the acknowledge is taken.
* Under the model's clock ratio, a core reset of 34 cycles is the shortest that
  passes (33 fails), so the 43-cycle minimum leaves 9 cycles of margin for the
  handshake.
