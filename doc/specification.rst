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
package constant ``SGE_LANES``. Only 8 is built, and a slice takes one
nonzero a cycle. An assertion in ``sge_slice`` holds ``LANES`` at 8, so a
slice elaborated with any other value stops at its first clock edge.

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
on ``grad_valid``, ``grad_null`` and ``grad_data`` (zero for a null slot),
spending one credit for each. The slice holds ``SGE_GRAD_CREDITS`` credits
after reset and at every ``ctrl_start``, and each ``grad_credit`` pulse returns
one. The top returns no credit in the cycle of a ``ctrl_start``, because its
landing queues are empty then.

The outstanding queue holds ``SGE_XBAR_GROUPS + 6`` slots: the top holds at
most that many groups between issue and grant, and the fixed pipeline adds
six. No return queue is needed. Groups are granted in order, at most one a
cycle, and a row returns exactly five edges after its grant, so every older
slot has left the queue by the time a row returns. An assertion holds this.

``status_ready`` rises about five cycles after ``ctrl_start``, once the row
queue holds three rows, and falls in the cycle after the last entry has been
read.

Owner
~~~~~

An accumulate on ``req_in`` reads the activation row for the return and forms
the four products ``w * g_s``. The pairing stage holds the latest product
until the next arrival shows whether it pairs, and sends pair sums and
singles into the accumulate loop. The loop reads the column's accumulator row,
adds in two stages and writes back. Any operand that reads a column before an
earlier write to it has landed takes a forwarded value: the sum register for an
operand two cycles behind, the sum taken into the fetch register for one three
cycles behind, and a copy of the row just written for one four cycles behind,
because the register file returns the old word when a read and a write of one
word meet on an edge. Every select is compared a stage early. A single product
passes the pair adder with -0 as its partner, which leaves every value,
signed zeros included, unchanged.

``ctrl_drain`` arrives with the layer's last request. That request is paired or
held as usual, and whatever is still held enters the loop in the next cycle. A
drain with no request releases what is held. No request may arrive after a
drain until the owner is idle again, and an assertion holds this.

``status_acc_idle`` resets to 1, falls one edge after the ``req_in`` port
register holds an accumulate, and rises in the cycle after the edge on which
the last write lands.

A load writes ``req_in_data`` into the memory and word that ``req_in_addr``
names. An unload reads the accumulator half row at ``req_in_addr[8:0]``,
returns it on ``gather_out`` at the activation row's latency, and writes zero
to it on the same edge as the read. Loads and unloads reach a slice only while no layer runs and its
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
  ``ctrl_drain`` to every slice in step with that group's crossbar output
  register, so each owner sees it with its last request. A group with no
  request spends one cycle at the head of the group queue, and if it is the
  last one it still carries the drain. The top then waits until every slice
  reports ``status_acc_idle``, read no earlier than four cycles after the
  drain, and the last beat has left, before it ends the layer. The protocol
  model fails with a wait of two cycles and passes with three, so four leaves
  a cycle of margin.

Layer settings
  ``ctrl_entries`` and ``ctrl_rows`` follow ``ENTRIES`` and ``ROWS`` while no
  layer runs and freeze on the ``START`` edge. ``ctrl_rows`` carries ``ROWS``
  modulo 128, because a layer of 128 rows starts at row 127 like one of 0.
  ``status_ready`` is read no earlier than four cycles after ``ctrl_start``.

Counters
  ``LAYER_CYCLES`` counts the ``clk`` edges after the ``START`` edge, up to
  and including the edge on which the last beat moves. ``STALL_CYCLES``
  counts the cycles of the issue phase (after every ``status_ready`` has been
  seen) in which issue is held by the crossbar or gradient credit while
  entries remain.

Clock enables
  The top raises every ``ctrl_clock_en`` and its own stage enable while a
  layer runs, a router command is served, or the pipelines drain, and lowers
  them eight cycles after the last demand. A register access raises them
  only through the layer of a ``START`` that is taken. After raising them the
  top waits four cycles before sending a start or a request, so that the gated
  registers see them. ``STATUS.CLOCKS_ON`` shows the enable.

  The same rule holds for each command, ``START`` through the ring and a load
  or unload on the router link. A command taken while the enables are up,
  the hold included, keeps them up and goes on once they have been up four
  cycles. One taken on the edge at which they fall, or later, raises them
  again and waits four cycles afresh before its ``ctrl_start`` or first
  request: the clock controller reports its clocks ready only while the
  enables are up and have been for four cycles. No command is refused, and
  ``ctrl_clock_en`` is high at least four edges before any ``ctrl_start``
  or request on every edge.

Router link data registers
  The link's wide data registers take a clock edge only when they load. Each
  half of the three unload queue entries, the ``router_tx`` output register,
  the load unit's holding register and the load data register of the
  request crossbar's source 8 sits behind a clock gate, which opens on that
  register's own load condition or on reset. What these 640 registers hold
  and when is unchanged; the gates only stop their clock while the link is
  idle.

Control register clock gates
  The top's wider counters, settings and address registers also take a clock
  edge only when they may change. Each group below sits behind a clock gate
  that opens on the group's load, count or clear condition or on its
  module's reset, and is held open by ``scan_en``. The registers keep their
  own load conditions behind the gate, so an edge that a gate passes for
  reset or scan shift does no more than the free-running clock did.

  ===========================  ===============================  ====  =========================================
  Module                       Registers                        Bits  Gate opens on
  ===========================  ===============================  ====  =========================================
  ``sge_regs``                 ``entries``, ``rows``            19    a write to ``ENTRIES`` or ``ROWS``
  ``sge_regs``                 ``layer_cycles``                 32    ``start_q``, or ``counting`` below the
                                                                      all-ones value
  ``sge_regs``                 ``stall_cycles``                 32    ``start_q``, or ``stall`` below the
                                                                      all-ones value
  ``sge_ring_handshake_core``  ``reg_addr``, ``reg_wdata``      40    the first cycle of a synchronized request
  ``sge_ring_handshake_core``  ``acknowledge_data``             32    ``reg_valid`` of a read
  ``sge_issue_ctrl``           ``slots_left``                   11    ``layer_begin`` or ``issue``
  ``sge_issue_ctrl``           ``groups_left``                  11    ``layer_begin`` or ``group_leave``
  ``sge_issue_ctrl``           ``ctrl_entries``, ``ctrl_rows``  18    IDLE, with ``ENTRIES`` or ``ROWS`` unlike
                                                                      the held value
  ``sge_router_link``          ``load_slice``                   3     ``header_taken``
  ``sge_router_link``          ``load_op``, ``load_addr``       13    a next value unlike the held one
  ``sge_load_unit``            ``word_address``, ``remaining``  20    ``start`` or ``write_valid``
  ``sge_unload_unit``          ``column``, ``rows_to_issue``    19    ``start`` or ``issue_half``
  ``sge_unload_unit``          ``rows_to_return``               11    ``start`` or ``row_complete``
  ===========================  ===============================  ====  =========================================

  The layer settings and the link's input stage for source 8 load on every
  idle edge, but with the value they already hold, so their gates compare
  the next value with the held one. The handshake core's gates take the core
  half's own reset (``handshake_reset``). Synthesis keeps 11 of the 32
  ``reg_wdata`` bits, the ones a register field reads. Synchronizers, reset
  and state registers, one-bit flags, the slice status samples
  (``ready_q``, ``acc_idle_q``) and the clock controller stay on the
  free-running clock.

Port budgets between the levels
  Every slice port has a register at both ends. The top's side takes 60% of
  the period (571 ps in ``func``) for its clock-to-output, the mismatch between
  the slice's and the top's clocks and the spine wiring, and the slice keeps
  952 - 571 - 30 = 351 ps for its pin-to-register or register-to-pin path.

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

Floorplan
---------

The die is a 1.6:1 rectangle, wider than tall, of about 525 by 330 um. The
slices stand in two rows of four, the top row flipped (MX), so that every
slice's port edge faces a horizontal spine through the middle. Plain channels
of 4 um separate the slices and the die edges. The router link's pins are on
the west edge, the weight-gradient link's on the east edge, and the ring,
``clk`` and ``rst_n`` enter on the north edge. Each slice's scan ports lie
beside its far edge. The core reaches to within two rows of the north and
south die edges, so the channels there hold the buffers and hold delays of
those ports next to the slice's scan pins. Rows also run in the 4 um channels
between slices.

All top logic lives in the spine: crossbar stages under each slice's pins,
the issue control and ring node at the centre, the router link at the west
end and the weight-gradient assembler at the east end. Every request and
gather bus runs the spine's length, so a cut just inside either end column
carries nine request buses of 92 wires and eight gather buses of 65, about
1,350 wires, and near the east end six gradient buses of 35 more, about
1,600 with control. Only M4 and M6 carry long horizontal wires there, 36.5
tracks a micron together. At half of those tracks the buses need about 90 um,
which sets the spine height until the first global route confirms it.

A slice is about 126 by 116 um. That figure takes 0.15 um2 a cell (a fifth of
the cells scan flip-flops at 0.36 um2, the rest near 0.10), 15% growth
through scan, clock tree and repair, and 3,592 um2 of macros, at 62%
utilization. The outline is fixed from the first synthesis. The SRAM pins all
lie on each macro's left edge on M4, and the macros block only M1 to M4, so
slice wiring on M5 and M6 crosses them. The 282 um of macro height goes into
three columns, each facing the logic it serves:

==============  =====================  =====================================  =======
Column          Place, orientation     Macros, spine edge first               Height
==============  =====================  =====================================  =======
requester       west edge, MY          output-gradient rows, index list 1,    105.6 um
                                       index list 0
owner inner     middle, MY             activation bank, accumulator 3         75.6 um
owner outer     east edge, R0          accumulators 0, 1, 2                   100.8 um
==============  =====================  =====================================  =======

The requester's logic lies between the first two columns and the owner's
between the last two, with port registers along the spine edge of each.

Clock tree
----------

``clk`` enters at the north edge centre, runs down on M7 to the spine centre
and along the spine on M6 to each slice's clock pin at the middle of its
spine edge. Inside a slice the trunk runs on M5 and M6 from the root gate.
Insertion and skew are measured at SS at end of life, where the late clock
derate is 1.157. The nominal budgets are 250 ps from ``clk`` to the slice
pins and 280 ps for the slice tree with its root gate, so the derated
insertion is (250 + 280) x 1.157 = 613 ps against the 650 ps limit. The
top's registers that face a slice branch at that slice's clock pin and are
matched to its port registers within 30 ps, which keeps the spread over every
clock sink of both levels, registers and SRAM clock pins, within 120 ps.

The slice's timing views are written without derates, so that the top
applies the grade once to the slice's arcs, and the tree builder takes each
slice's own latency from its view. The routed figures of the release are in
the README's Targets and results table. Insertion and spread over every clock
sink of both levels meet their limits there, while the slice pins miss their
250 ps budget and the crossbar stages miss the 30 ps match with their slices'
port registers.

Every clock net above the last buffer level runs on the trunk layers, M6 and
M7 at the top and M5 and M6 in a slice. The check of the routed layout allows
each pin of such a net 0.3 um of wire on the lower layers. A tree cell's pins
are on M1, and its wire climbs through M2 to M5 to a free trunk track, which
0.3 um finds within one cell row (0.27 um) of the pin. A trunk can lose that
track where it crosses the spine's strap pairs. Their via stacks land on every
rail, and a trunk on M6 with the tree's double spacing then finds no track
between them, so the router steps it over on M5 at each pair. After detailed
routing, a scripted step routes every trunk net that fails the check again
with the default spacing.

The clock-enable and reset port registers of a slice sit on an ungated
branch whose latency matches the mean of the gated port registers, to meet
the port-register rule of 5% of the period (47.6 ps). The enable then has the
period less the slice's tree latency to reach the root gate.

Power grid
----------

The top has an M8 and M9 mesh, fed over the M9 straps under 16 um bump pads
on a 50 um pitch, and M7 straps that drop onto each slice's M6 power pins. A
slice has M1 and M2 rails and M5 and M6 straps that cross its SRAMs' M4
power stripes. The 2.5% static drop is shared as 0.7% in the slice and 1.8%
at the top, because the top's mesh carries most of the current. For the drop
analysis the macros draw 2.0 mW per 256x64, 1.2 mW per 128x64 and 1.8 mW per
128x64 register file, 14.4 mW a slice, and a slice counts at the top with
its standard cells' workload power plus those figures. The slice's own drop
analysis adds these figures to the power that the memories' Liberty views give
on the workload (2.5, 2.5 and 4.9 mW a macro), so it counts 44.1 mW of memory
power where the budget assumes 14.4 mW. That judges the slice with more
current than the budget, and it still meets its 0.7% (the README gives the
release figure).

A slice's current leaves it sideways on the top's M8 to the nearest bump
columns, which can be 25 um from its centre, so M8 is as dense as its
wide-metal spacing allows: 1.6 um straps, 1.04 um apart. The drop analysis
takes each slice's current at the middle of each of its M6 pins, so one M7
pair sits over each slice's centre line and the others follow at a twelfth
of the slice pitch. Four 1.8 um M9 straps run under each pad.

=====  ===========================================  ==================
Layer  Straps                                       Direction
=====  ===========================================  ==================
M1/M2  rails on every row (spine and channels)      horizontal
M7     0.544 um, VDD/VSS pairs 0.62 um apart,       vertical
       10.953 um pitch, one pair on each slice's
       centre line
M8     1.6 um, 5.28 um pitch per pair               horizontal
M9     four of 1.8 um under each bump column         vertical
=====  ===========================================  ==================

Timing grade
------------

The engine is qualified to end-of-life timing, and the statement of work's
grade change asks for a grade that is derived from the installed kit at build
time and only tightens it. The grade set-up script (``constraints/grade.tcl``)
does that for synthesis, layout, flat timing and sign-off alike. Both
constraint files source it right after their clocks, and it reads the grade
(``eol`` or ``fresh``) from ``SGE_GRADE``, with end of life as the default.

Every factor starts from the 5% OCV that sign-off requires, 1.05 late and
0.95 early on cells and nets:

=====================  ==================================================
Factor                 Derivation
=====================  ==================================================
Data, late             1.05, times the aging of 1.07 at SS end of life
Clock, late            late data, times 1.03 at end of life at every
                       corner
Early, cells and nets  0.95 in both grades
Nets, late             1.05, without aging
SRAM views             1.10 late, times the aging, and 0.90 early
Transition             100 ps on every net, 60 ps on clock paths
=====================  ==================================================

Aging is applied at SS only, where the statement of work gives it. The
further 3% on late clock paths pulls launch and capture apart, for setup and
for hold, because branches that stay gated through long idle periods age
differently from those that run. The SRAMs have a typical view only, so they
take 10% in place of the OCV, on top of the aging. The kit allows 320 ps of
transition on cells and 227 ps on the SRAM pins, so both limits only tighten.
The fresh grade keeps the 5% OCV alone, and setup and hold are reported in
both grades.

The corner comes from the names of the loaded libraries. A kit cell library
carries its corner in its name (``asap7sc7p5t_SEQ_RVT_SS_nldm_220123``), a
view of one of our hardened blocks ends in ``_slow``, ``_typical`` or
``_fast`` and takes the same factors as cells, and a ``fakeram`` or
``fakeregfile`` library is a typical-only SRAM view. When a session loads
several corners, the slowest one sets the factors for all of them, because
derates cannot differ by corner within one session. Each session prints its
factors on one line. ``make grade-report`` loads each corner's cell
libraries with the SRAM views in a short session of its own, on a netlist
without cells, and collects these lines (commit 2af2162):

======  =====  =========  ==========  =====  ============
Corner  Grade  Data late  Clock late  Early  SRAM late
                                             and early
======  =====  =========  ==========  =====  ============
SS      eol    1.1235     1.1572      0.95   1.1770, 0.90
SS      fresh  1.0500     1.0500      0.95   1.1000, 0.90
TT      eol    1.0500     1.0815      0.95   1.1000, 0.90
TT      fresh  1.0500     1.0500      0.95   1.1000, 0.90
FF      eol    1.0500     1.0815      0.95   1.1000, 0.90
FF      fresh  1.0500     1.0500      0.95   1.1000, 0.90
======  =====  =========  ==========  =====  ============

The script stops with an error, and so stops the session that sourced it, in
three cases: a loaded library that is neither a kit corner, a block view nor
an SRAM view, a session without any kit cell library, and factors that would
loosen the plain 5% OCV (late data under 1.05, late clock under late data, or
early over 0.95). ``make grade-selftest`` runs five bad inputs, each of which
must end with its own error message:

=================  ==================================  ==========================
Case               Input                               Stop
=================  ==================================  ==========================
Aging 0.98         copy of the script, SS, end of      factors would loosen the
                   life                                5% OCV
Clock spread 0.97  copy of the script, SS, end of      factors would loosen the
                   life                                5% OCV
OCV 4%             copy of the script, FF, fresh       factors would loosen the
                                                       5% OCV
Foreign library    SS cells and a Liberty library of   neither an ASAP7 cell
                   another name                        corner, a block view nor
                                                       a fakeram view
SRAM views only    no cell library                     no ASAP7 standard-cell
                                                       library is loaded
=================  ==================================  ==========================

Note that the guard covers only the factors built on the OCV. A copy of the
script with the SRAM derate at 1.05 instead of 1.10, or with the data
transition limit at 320 ps, runs through without a stop, as does aging of
0.98 in an FF session, where aging is not applied. Sign-off asks for the 10%
on typical-only views and for the 100 ps limit on its own, but no sign-off
run has been tried with such a loosened copy.

Test
----

Scan is full, with 8 chains in each slice and 4 at the top. No chain mixes
``clk`` and ``ring_clk``, so the ring's registers form top chain 3. Flip-flops
are swapped for scan flip-flops after the floorplan and stitched by location
after global placement. At the top, each chain is then reordered by clock
leaf once the tree is built, so that neighbours on a chain share a leaf
buffer and their shift paths need few hold delays. Every clock gate takes
``scan_en`` as its test enable.
