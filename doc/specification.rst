Rodezite-SGE specification
==========================

Rodezite-SGE is the backward-pass sparse gradient engine of a training tile.
For each sparse layer every one of its eight slices replays its stored index
list in reverse row order. Each nonzero travels with its row's output
gradient through a request crossbar to the slice that owns its column. The
owner adds weight times output gradient into that column's accumulator row
and returns the column's activation row through a gather crossbar, and the
requester forms the weight gradient as a four-sample dot product and streams
it out. With a schedule that is free of bank conflicts the block takes one
nonzero per slice per cycle, eight per cycle in all.

The block is built on ASAP7 at 1.05 GHz (952 ps) at SS, 0.63 V, 100 C, and is
timed to end of life. Ports, formats and registers are in the interface
document; this one covers what happens behind them.

Levels
------

==========  =============  ==========================  ===============  ==========
Level       Module         Instances                   Signal layers    IR share
==========  =============  ==========================  ===============  ==========
slice       ``sge_slice``  ``u_slice0`` to             M1 to M6         0.7%
                           ``u_slice7``
top         ``sge_top``    one                         M1 to M7         1.8%
==========  =============  ==========================  ===============  ==========

``sge_slice`` has one parameter, ``LANES``, whose default comes from the
package constant ``SGE_LANES``. At 8 a slice takes one nonzero a cycle. At 4
each lane does two samples in two cycles, the slice takes one nonzero every
second cycle, and the top's issue control reads the same constant and raises
issue every second cycle.

Arithmetic
----------

Products
~~~~~~~~

Every product is a BF16 times a BF16. The result is an FP32 value:

* an input that is subnormal counts as a zero of its sign;
* a NaN input, or zero times infinity, gives the canonical quiet NaN
  ``0x7FC00000``;
* infinity times a nonzero value gives infinity, with the sign the exclusive
  OR of the inputs' signs, and so does zero times a finite value give a zero;
* otherwise the product is exact (an 8-bit by 8-bit significand product fits
  in FP32's 24 bits), and its exponent is carried in 10 bits: a magnitude of
  2^128 or more gives signed infinity, and one below 2^-126 a signed zero.

For example ``0x7F00 * 0x7F00`` (2^127 squared) gives ``0x7F800000``, and
``0x0D80 * 0x0D80`` (2^-100 squared) gives ``0x00000000``.

Sums
~~~~

Every sum is an FP32 addition, rounded to nearest with ties to even:

* a subnormal input counts as a zero of its sign;
* a result whose magnitude is below 2^-126 becomes a zero with the sign of
  the exact result;
* an exact zero result is +0, unless both inputs are -0;
* a result too large for FP32 gives signed infinity;
* a NaN input, or infinity minus infinity, gives ``0x7FC00000``.

Weight gradient
~~~~~~~~~~~~~~~

For entry with output-gradient row ``g`` and returned activation row ``a``,
the products are ``p_s = g_s * a_s``, and the gradient is
``(p_0 + p_1) + (p_2 + p_3)``. A null entry gives a null gradient.

Accumulation
~~~~~~~~~~~~

Each nonzero with weight ``w`` adds ``w * g_s`` into sample ``s`` of its
column's accumulator row, for all four samples. The owner sees its
accumulate requests in arrival order: issue-group order, and within a group
that had a conflict, lower requester number first. That order depends on the
index lists alone, never on stalls.

Same-column requests are combined in pairs ahead of the accumulate loop.
Within each run of consecutive arrivals to one column, in the order above,
the first product is paired with the second, the third with the fourth and so
on, and a last odd product stands alone. The accumulator then takes
``acc + (q_1 + q_2)``, ``acc + (q_3 + q_4)``, ... and ``acc + q_n`` in order.
An arrival to another column ends the run, and so does ``ctrl_drain`` at the
end of a layer.

For example, arrivals to columns 5, 5, 5, 9, 5 with products q1 to q5 give
column 5 the value ``((acc + (q1 + q2)) + q3) + q5`` and column 9
``acc + q4``.

We pair because the FP32 add needs two cycles under the end-of-life derate,
so the accumulate loop can take only one operand per column every second
cycle. Pairing turns any stream of arrivals into one that meets this, so a
column used by every group (a feature that is nonzero in most rows) costs
no throughput.

Pipeline and the gather round trip
----------------------------------

Every slice port and every crossbar stage is a register. The compiler's
schedule assumes the round trip below: eight edges from the index list to the
requester's lanes, with no conflict.

=====  ==========  ==========================================================
Edge   Block       Register
=====  ==========  ==========================================================
-2     top         ``ctrl_issue_en`` register
-1     requester   ``ctrl_issue_en`` port register; its output drives the
                   index-list read
0      requester   index-list read of this entry
1      requester   ``req_out`` port register
2      top         request crossbar input stage, beside the source slice
3      top         request crossbar output register, beside the owner
4      owner       ``req_in`` port register, driving the activation address
5      owner       activation read
6      owner       ``gather_out`` port register
7      top         gather crossbar register, beside the requester
8      requester   ``gather_in`` port register, the lanes' input
=====  ==========  ==========================================================

The activation row returns at this fixed latency whatever the accumulator
does. The gradient lanes take five more edges, and the gradients wait in a
per-slice gradient buffer until the top takes them.

The index list is read once for each entry, in the cycle before that entry
issues, so both entries of a word reach the lanes exactly eight edges after
their own read.

Requester
~~~~~~~~~

On ``ctrl_start`` the slice latches ``ctrl_entries`` and ``ctrl_rows``, points
its replay at entry ``ENTRIES-1`` and row ``ROWS-1``, and prefetches the first
output-gradient rows into a short row queue, read ahead in descending row
order. It raises ``status_ready`` when it can issue on every cycle that
``ctrl_issue_en`` is high, and lowers it at the end of the layer.

Each cycle with ``ctrl_issue_en`` issues the next entry: a nonzero drives
``req_out`` with its owner, local column, weight and current output-gradient
row, and a null entry drives ``req_out_valid`` low. After an entry with
``row_first``, the row queue moves to the next row. Every issued entry, null
or not, joins an in-order outstanding queue with its output-gradient row.
Returns on ``gather_in`` arrive in issue order and pair with the oldest
nonzero in that queue; a null entry leaves the queue in its turn without a
return. The gradient lanes then compute the weight gradient.

The gradient buffer sends one gradient for each issue slot, in issue order,
on ``grad_valid``, ``grad_null`` and ``grad_data``, spending one credit for
each. The slice holds ``SGE_GRAD_CREDITS`` credits after reset and at every
``ctrl_start``, and each ``grad_credit`` pulse returns one.

Owner
~~~~~

An accumulate on ``req_in`` reads the activation row for the return and forms
the four products ``w * g_s``. The pairing stage holds the latest product
until the next arrival shows whether it pairs, and sends pair sums and
singles into the accumulate loop. The loop reads the column's accumulator row,
adds in two stages and writes back. Any operand that reads a column before an
earlier write to it has landed takes the forwarded sum. ``status_acc_idle``
is low while anything is held, in flight or waiting to be written.

A load writes ``req_in_data`` into the memory and word that ``req_in_addr``
names. An unload reads the accumulator half row at ``req_in_addr[8:0]``,
returns it on ``gather_out`` at the activation row's latency, and writes zero
to it. Loads and unloads reach a slice only while no layer runs and its
accumulate pipeline is idle.

Top
~~~

==========================  ===================================================
Unit                        Job
==========================  ===================================================
request crossbar            nine sources (eight slices and the load unit) to
                            eight owners, with a group queue behind the input
                            stage
issue control               starts layers, raises ``ctrl_issue_en``, holds it
                            on crossbar and gradient credits, and ends layers
gather crossbar             eight owners to nine destinations (eight
                            requesters and the unload unit); the select is the
                            request grant delayed three edges
router link                 load and unload commands on ``router_rx`` and
                            ``router_tx``
weight-gradient link        a landing queue for each slice, and the beat
                            assembler
register ring node          one frame stage on ``ring_clk``, the register
                            transfer to the core domain and the registers
reset and clock control     reset synchronizers and distribution, and the
                            clock enables of slices and top stages
==========================  ===================================================

Issue groups
  Each issue-enable cycle sends one group: one slot from each slice, null or
  not. The top knows from its own issue enable when a group reaches the
  input stage and pushes it into the group queue. For the group at the head,
  each owner takes the lowest-numbered source that still targets it; the
  group leaves the queue in the cycle in which its last request is granted,
  so a conflicting group takes as many cycles as its busiest owner has
  requests. The issue control holds ``ctrl_issue_en`` so that groups issued
  but not yet left never exceed ``SGE_XBAR_GROUPS``.

Gradient credits
  The issue control also holds issue so that entries issued but whose beat has
  not left on ``wgrad`` never exceed ``SGE_GRAD_LIMIT``. Each slice's
  gradient buffer holds that many gradients, so none is ever lost.

Drain
  When the layer's last group has been granted, the top pulses
  ``ctrl_drain`` in step with that group's crossbar output register, so the
  owner sees it with the last request. The top then waits until every slice
  reports ``status_acc_idle`` (read no earlier than four cycles after the
  drain), and the last beat has left, before it ends the layer.

Clock enables
  The top raises every ``ctrl_clock_en`` and its own stage enable while a
  layer runs, a router command is served, or the pipelines drain, and lowers
  them when all is idle. After raising them it waits four cycles before
  sending a start or a request, so that the gated registers see them.

Clocks, modes and resets
------------------------

==========  ============  ========  ========  ================================
Clock       Port          func      shift     Reaches
==========  ============  ========  ========  ================================
core        ``clk``       0.952 ns  10 ns     every slice and the top's data
                                              path
ring        ``ring_clk``  10 ns     10 ns     ring node only, asynchronous to
                                              ``clk``
==========  ============  ========  ========  ================================

Modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1).
Both resets are synchronized in their own domain and then used synchronously,
because ASAP7's scan flip-flops have no asynchronous reset. The core reset
reaches each slice through one top register and one slice register, and while
it is asserted it forces every clock gate open, so that gated registers see
clock edges during reset. The clock-enable and reset port registers of a
slice sit on its ungated clock branch.

Memories
--------

=====================  ======================  =====  ===========================
Memory                 Macro                   Count  Use
=====================  ======================  =====  ===========================
index list             ``fakeram_256x64``      2      entries 0 to 511 in the
                                                      first, 512 to 1023 in the
                                                      second
activation bank        ``fakeram_256x64``      1      one local column a word
output-gradient rows   ``fakeram7_128x64``     1      one row a word
accumulator bank       ``fakeregfile_128x64``  4      macro ``2k + h`` holds
                                                      columns ``128k`` to
                                                      ``128k+127``, samples
                                                      ``2h`` and ``2h+1``
=====================  ======================  =====  ===========================

Every macro sits behind a wrapper with our own simulation model, because the
kit's models are stubs or have the wrong ports. Their timing views are
typical only, so figures that rest on them are estimates.
