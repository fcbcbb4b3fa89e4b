Proof that commands meet open slice gates
=========================================

Each slice registers ``ctrl_clock_en`` on its ungated clock and opens its
root clock gate on an edge only when it took ``ctrl_clock_en`` high at the
edge before. Every other slice input sits behind that gate, so a
``ctrl_start`` or a request that arrives while the gate is shut is lost, and
in the released RTL (commit ce5e2d0) a ``START`` on the edge at which the
clock hold runs out was lost in exactly this way (record "START at the end of the clock hold").
Commit 40f9538 made ``clocks_ready`` require ``clock_en``, and the
simulator sweep (``make start-clock-gap``) steps six cases across that edge.
Here we prove, by
k-induction over the top's control, that on every edge after reset and
under every input sequence no command reaches a slice unless
``ctrl_clock_en`` has been high for the four edges before.

``bash tests/proofs/run.sh OUT JOBS`` runs the proof, the control on the
released controller and a cover run, and exits 0 only if the proof passes,
the control fails and every cover is reached.

The property
------------

A signal that the top's register holds in cycle n (after rising edge n of
``clk``) is taken by the slice at edge n+1. The slice's gate passes edge n+1
when ``clock_en_q`` holds 1 in cycle n, that is, when ``ctrl_clock_en`` was 1
in cycle n-1 (interface, "Slice partition ports"). The rule that
``ctrl_clock_en`` is high at least four edges before any ``ctrl_start`` or
request (specification, "Clock enables") is therefore stated as follows. For
every cycle n after the first core reset in which any of the commands below
is 1, ``clock_en`` was 1 in cycles n-1, n-2, n-3 and n-4, and the slice's
``clock_en_q`` is 1 in cycle n. The slice took ``ctrl_clock_en`` high at
edges n-3 to n, so its gate is open on the edge that takes the command and on
the three edges before it.

=====================  ==========================  =============================
Command to the slices  Driven by                   Top stage that also takes it
=====================  ==========================  =============================
``ctrl_start``         ``u_issue``                 weight-gradient link
``ctrl_issue_en``      ``u_issue``                 request crossbar
``ctrl_drain``         ``u_issue``
``req_in_valid[0:7]``  ``u_req_xbar`` output       (``grant_valid``: gather
                       registers (accumulates      crossbar)
                       from the group queue,
                       loads and unloads from
                       ``load_valid``)
=====================  ==========================  =============================

The proof holds four assertions, each checked in every step:

- ``slice_gates``: the property above, over all eleven command bits.
- ``stage_gates``: whenever ``ctrl_start``, ``ctrl_issue_en``,
  ``load_valid`` or any ``grant_valid`` is 1, ``clock_en`` is 1, so the top's
  stage gates (enable latched from ``clock_en`` or core reset) pass the edge
  that takes it.
- ``slice_capture``: a ``ctrl_start`` or ``ctrl_issue_en`` sent while the
  slice is out of reset is found in the slice's ``start`` or ``issue``
  register after the next edge. This reads the slice's gate as modelled, not
  the harness's own history of ``clock_en``.
- ``induction_invariants``: the invariants listed below.

The harness
-----------

``tests/proofs/clock_gate.sv`` holds the real RTL of these units:

============================  ================================================
Unit                          Role in the proof
============================  ================================================
``sge_reset_ctrl``            core and slice resets from a free ``rst_n``
``sge_clock_ctrl``            ``clock_en``, ``clocks_ready``, three stage gates
``sge_regs``                  START rules, ENTRIES and ROWS
``sge_issue_ctrl``            layer sequence, ``ctrl_*`` commands
``sge_router_link``           with ``sge_load_unit`` and ``sge_unload_unit``
``sge_req_xbar``              with ``sge_xbar_group_queue`` and its entry gates
``sge_gather_xbar``           unload returns to the router link
``sge_slice_ctrl``            one slice's clock enable register, root gate,
                              reset and port registers
============================  ================================================

Every one of these inputs is free in every step: ``rst_n`` after the first
three edges, ``scan_en``, the register bus (``reg_valid``, ``reg_write``,
``reg_addr``, ``reg_wdata``), ``router_rx_tvalid``, ``router_rx_tdata``,
``router_rx_tlast``, ``router_tx_tready``, the slices' ``status_ready``,
``status_acc_idle``, ``req_out_*``, ``gather_out_valid`` and
``gather_out_data``, and the weight-gradient link's ``beat_sent`` and
``last_beat``. ``rst_n`` is held low for the first three edges so that every
register has been reset once. The harness checks nothing before the first
edge with core reset, and after it the core reset may come again at any edge.

The clock gate cell is modelled as the library builds it, an enable latch
that is open while the clock is low and an AND (``tests/proofs/cells.sv``).
The proof runs under multiclock with ``clk`` toggling every step, so one
cycle is two steps, and the request crossbar, the group queue entries and the
gather crossbar see only the edges that their gates pass.

The cuts and why they are sound:

- The ring node is left out, and the register bus that it drives is free. In
  ``sge_top`` the issue control's ``start`` comes only from ``sge_regs``, and
  ``sge_regs`` hears the ring only through those four signals. A free bus
  gives every sequence of register accesses that the ring node could make,
  with ``START`` on any edge, whatever ``ring_clk`` does. ``sge_regs`` itself
  is kept, so its START rules (no layer running, no router command, ENTRIES
  and ROWS in range) are the real ones and are not assumed.
- The slices are left out except for one control unit. Their outputs are
  free, which allows more behaviour than real slices have. This is sound for
  a property that only asks when commands are sent. In ``sge_top`` all eight
  slices take the same ``clock_en``, ``ctrl_start``, ``ctrl_issue_en`` and
  ``ctrl_drain``, and ``sge_reset_ctrl`` loads every ``slice_rst_n`` bit from
  the same value, so each root gate opens on the same edges as the one in
  the harness. Each ``req_in_valid[i]`` is checked against that gate.
- The weight-gradient link is left out, and ``beat_sent`` and ``last_beat``
  are free. It only feeds the issue control's gradient credit and layer end.

Invariants
----------

k-induction needs the invariants below. They are asserted and proved with
the property, all at once. In a trial run without them (``NO_INVARIANTS``,
not in the script), induction at depth 20 steps failed on ``slice_gates``.

- Clock control: the hold count is 0 while ``clock_en`` is low, and an
  ``on_count`` of k means that ``clock_en`` was high in the last k cycles.
- Layer: while the issue control is in PRIME, ISSUE or FINISH, ``clock_en``
  is high and ``on_count`` is 4. Each ``ctrl_*`` command comes only in its
  own states. The groups in the crossbar (issue delay line and queue) equal
  the issue control's groups in flight, and the counts of slots and groups
  left agree with them, taken from the record of the mutant proofs
  (``m5_issue``). No group is in flight outside a layer, and the router link
  is idle during one.
- Router link: outside IDLE ``clock_en`` is high. ``load_valid``, a pending
  high word of a load and a pending second half of an unload come only with
  ``clock_en`` high and ``on_count`` at 4. The unload unit is empty outside
  UNLOAD. It never counts more returns than it sent requests, counting the
  requests in flight through ``load_valid``, the crossbar output stage, the
  three grant delays of the gather crossbar and the return register. Its
  reservations equal the rows in its queue, in the output register and in
  flight, and a row marked last is the newest and comes only once every row
  has returned.

The unload invariants are needed because the link stays busy, and the clocks
up, only until the unload unit reports done. A done reported while rows were
still to be requested would let a second-half request start a crossbar write
after the hold has run out.

Results
-------

The run below was ``taskset -c 12-14 bash tests/proofs/run.sh
build/h3_proof/final 3`` on the working tree of commit 2a67767 (whose RTL is
that of commit 40f9538), with sby 0.68, Yosys 0.69 and the smtbmc engine
with Yices. It took 3 min 45 s in all.

::

   PASS prove: proved by k-induction at depth 4 steps (2 clk cycles), 6 s
   PASS control: released controller fails slice_gates from reset at step 31, 12 s
   PASS cover: every kind of command reached, 7 of 7, deepest at step 43, 224 s

=========  ====================  =============  ========  ===================
Job        Controller            Verdict        Depth     Time
=========  ====================  =============  ========  ===================
prove      RTL                   proved         4 steps   6 s
control    released (sed copy)   fails          step 31   12 s
cover      RTL                   7 of 7         step 43   224 s
=========  ====================  =============  ========  ===================

At depth 2 steps the same proof does not close (induction fails on the
invariants), so 4 is the depth in the script.

The cover run reaches each kind of command from reset under the same
harness, so no part of the property holds only because its command cannot
occur: ``ctrl_start`` at step 21, unload and load requests at a slice at step
23, an unload return at step 31, ``ctrl_issue_en`` at step 33, and
``ctrl_drain`` and an accumulate request at step 43.

The control
-----------

The control takes ``rtl/sge_clock_ctrl.sv`` with ``clock_en &&`` removed from
the ``clocks_ready`` line. The script checks that the copy differs from the
RTL in exactly one line and stops with ``FAIL`` if the edit no longer
applies. The copy matches the released file of commit ce5e2d0 but for the
comment that 40f9538 added. The bounded part of the proof fails from reset
at step 31 on ``slice_gates`` (and on the invariant that ties ``on_count`` to
a running layer). In the trace a one-beat router packet raises the clocks, the hold
runs down, and ``START`` is written on the last cycle of the hold. The issue
control moves to CLOCKS on the edge at which ``clock_en`` falls, sees
``clocks_ready`` still high, and sends ``ctrl_start`` with
``enable_history`` at 1110 and the slice's ``clock_en_q`` at 0, so the slice's
gate is shut at the edge that should take it. The free core reset is raised
in the same step of the trace, but the slice's own reset register is still
low at that edge, so the start is lost all the same.

Not proved
----------

- Liveness is not covered. The proof shows that no command meets a shut
  gate, not that every command is sent or that every layer ends.
- The eight slices are represented by one control unit. That they share its
  gate is read from ``sge_top`` and ``sge_reset_ctrl``, not proved.
- The ring node's crossing into ``clk`` is not in the harness. The proof
  covers any register access that reaches ``sge_regs``, not the ring node's
  own handshake.
- The weight-gradient link and the slices are replaced by free inputs. This
  allows more behaviour, so it cannot hide a violation, but nothing about
  those units is proved.
- The proof is on the RTL with a behavioural gate model, not on the netlist,
  and says nothing about glitches or timing at the gates.
- ``scan_en`` is free, but the RTL holds no scan multiplexers, so shift mode
  is modelled only as gates held open.
- ``make`` and CI do not run the script yet.
