Integration notes
=================

Rodezite-SGE is handed to chip integration as one hard macro (``sge_top``)
that holds eight hardened slices. This page lists what the tile around it must
provide and what it may assume. Port lists, formats and registers are in the
interface document.

Outline and pins
----------------

The block is 529.9 by 331.3 um, a 1.6:1 rectangle, wider than tall.
Eight slices of 127.44 by 108.0 um sit in two rows of four with 4.05 um
channels between them and at the die edge, and the crossbars fill the spine
between the rows. Signals use M1 to M7, and M8 and M9 carry power only.

=====================  =====  ============  ==================================
Pins                   Edge   Layers        Notes
=====================  =====  ============  ==================================
``router_*`` (262)     west   M4, M6        within the spine's height
``wgrad_*`` (291)      east   M4, M6        within the spine's height
``clk``, ``rst_n``,    north  M7            at the edge's centre
``scan_en``
``ring_*`` (68)        north  M7            beside the clock
``scan_*[64..67]``     north  M7            the top's own chains
``scan_*[0..63]``      north  M5            beside each slice's far edge, the
                       south                top row's on the north edge
=====================  =====  ============  ==================================

Clocks and resets
-----------------

``clk`` runs at 1.05 GHz and enters at the centre of the north edge.
``ring_clk`` runs at 100 MHz, asynchronous to ``clk``. In scan shift both run
at 100 MHz. Both resets are asynchronous at the pins and synchronized inside,
and each must stay low for at least 40 ns. They may be applied alone or
together, in any order. A core reset ends every router packet and layer in
flight: the router starts again with a header, and a cut layer sends no
further beat and no ``tlast``.

Memory contents are undefined after power-up and after a core reset. The
host must load every index list, activation row and output-gradient row a
layer reads, and zero (by load, or by a previous unload) every accumulator row
it adds into, before writing ``START``.

Clock arrival and insertion
---------------------------

The tile drives ``clk`` and ``ring_clk`` at the block's pins with no latency
of its own assumed. Inside, at SS and end of life (``make flat-timing``, run
F2 on the release layouts, read with the sign-off's extraction), ``clk``
reaches the top's registers 577.6 to 629.0 ps after the pin, the slices'
registers 576.5 to 613.0 ps after it and the slices' 96 SRAM clock pins 582.2
to 606.3 ps after it. Over all 44,581 clock sinks of both levels, the memories
included, the insertion is 629.0 ps and the spread 52.5 ps, against 650 and
120 ps. ``ring_clk`` reaches its 98 registers 153.0 to 157.7 ps after its pin.
Every clock-network pin of both levels switches within the 60 ps clock-path
transition limit, the worst at 57.91 ps.
The port budgets in the link table count from the mean arrival at the block's
port registers, so the tile's own paths to and from the links see the budget
as it stands.

Host sequence
-------------

A layer runs as follows:

1. Load the index lists, activation banks, output-gradient rows and
   accumulator rows over the router link.
2. Once the router has handed over the last beat of every load and
   ``STATUS`` then reads ``LINK_BUSY`` low, write ``ENTRIES`` and ``ROWS``,
   then ``START``, over the register ring. A ``START`` written while a router
   command is served is ignored, and a command that reaches the link after
   the ``START`` waits for the layer.
3. Take the weight gradients from the weight-gradient link, ``ENTRIES``
   beats ending with ``tlast``.
4. Poll ``STATUS`` until ``DONE``, then unload the accumulator rows, which
   also clears them for the next layer.

Router commands sent while a layer runs wait until it has ended, so a host may
queue the unload right behind the layer.

Links
-----

=====================  ========  ==============  ============================
Interface              Edge      Budget          Notes
=====================  ========  ==============  ============================
router link            west      380 ps in, out  AXI4-Stream, 128 bits
weight-gradient link   east      340 ps in, out  abutting weight-update unit
register ring          north     5 ns in, out    on ``ring_clk``
scan                   north,    shift only      beside each slice's far edge
                       south
=====================  ========  ==============  ============================

The budgets are the external delays that the tile may take, counted from the
mean clock arrival at the block's port registers.

Weight-gradient link
~~~~~~~~~~~~~~~~~~~~

The weight-update unit's 340 ps, in and out, count from the mean ``clk``
arrival over the top's own 12,245 registers, each taken midway between its
early and late arrival with the grade applied. The slices' registers are not
part of that mean. The constraints name the register nearest it as the
reference of every link budget, and the sign-off picks that register afresh on
the routed top.

The minimum output budget is 0 ps, so a weight-update register clocked at the
mean arrival takes ``wgrad_*`` with whatever hold the block leaves after it.
On the release layouts (run F2, ``make flat-timing``, ``link_*`` lines, with
the sign-off's extraction of both levels) the earliest change on any
``wgrad_*`` pin comes:

===============  ============  ===================  ==============  ====================
Corner           Mean arrival  Earliest pin change  After the mean  Pin
===============  ============  ===================  ==============  ====================
SS, end of life  535.67 ps     627.28 ps            +91.61 ps       ``wgrad_tdata[170]``
FF, end of life  292.79 ps     348.73 ps            +55.95 ps       ``wgrad_tdata[33]``
===============  ============  ===================  ==============  ====================

At FF the weight-update unit's capture registers must therefore meet their
hold within 55.9 ps after the mean arrival, their own clock skew against it
included. The hold slack that the sign-off reports on these pins is larger,
since its timer takes the reference register's early arrival, and so is
flat timing's, since it takes the late arrival less the clock path shared
with the output register. Neither figure is the margin over the mean.

Router link inputs
~~~~~~~~~~~~~~~~~~

The router's 380 ps count from the same mean, and each input must hold from
the mean arrival on. The inputs of the load unit's holding register
(``u_link.u_load.high_word``) reach it through chains of hold buffers that
meet this at FF and cost setup at SS. The register has its own clock gate
(``u_link.u_load.u_high_gate``), so no enable mux sits in these paths.

In flat timing of the release layouts (run F2) the worst router input is
``router_rx_tvalid`` into ``u_link.u_load.remaining[0]``, with +30.5 ps of
setup at SS end of life. Flat timing takes its reference register at the
mean over the registers of both levels, not over the top's alone, so the
sign-off's figure for this path can differ by a few ps.

Power
-----

The block's grid is an M8 and M9 mesh. We assume 16 um bump pads on a 50 um
pitch, with the supply fed over the M9 straps under each pad. VDD pads are
centred at 25 um plus multiples of 50 um in x and y from the block's lower
left corner, and VSS pads 25 um further on in both, wherever a whole pad fits
on the block (60 pads of each net). Four 1.8 um M9 straps run under each
column of pads. M8 and M9 carry power only. The block's own static drop is
within 1.8% at the top and 0.7% in each slice, 2.5% in all. While the engine
idles every slice's clock tree is stopped at its root gate, and the idle
standard-cell power is at most 15% of full load.

The sign-off drop analysis feeds each net at 720 points on the M9 straps under
the pads, which ``make power-sources-check`` holds to the layout. The README's
Targets and results table gives the release's static drop at both levels and
summed, its full-load power and its idle share of full load (``make
power-targets``).

Scan
----

Scan is full, with 68 chains: eight in each slice (chains 0 to 63, 503 or
504 flip-flops each) and four at the top (64 to 67). The top's chains are
4,080, 4,080, 4,081 and 95 long, so they set the shift time: 4,081 cycles a
load. ``scan_en`` high selects shift in every chain and holds every clock
gate open. Chains 0 to 66 shift on ``clk`` and chain 67, which holds the
register ring, on ``ring_clk``, both at 100 MHz in shift mode. The tester's
budget is 40% of the shift period on each side of the scan pins.

Register ring
-------------

The register ring enters and leaves on the north edge, on ``ring_clk``
(100 MHz, asynchronous to ``clk``) with 5 ns budgets, and is reset by
``ring_rst_n``. Its frames and registers are in the interface document.
Writes and reads cross to the core through a handshake with two-flop
synchronizers.

Timing grade
------------

The block is signed off at end of life: cell delays 7% late at SS on top of
the 5% OCV, and clock paths derated a further 3% apart. The constraints'
grade script applies this from the kit at build time. The block's Liberty
views are written without derates, so the tile applies its own grade once to
them, as to its cells.

Views
-----

Both levels are handed over as views written from their routed databases.
``make views`` writes them into ``build/views/slice`` and ``build/views/top``,
and ``make views-slice`` or ``make views-top`` writes one level. A level's
layout is built first only where its routed database is missing, so after
``make all`` the views of both levels take under a minute on four cores (49 s
on the release layouts beside a sign-off run, run F2).

=====================  ==========================  ========================  ==============================================
View                   ``make views-slice``        ``make views-top``        Corner or mode
=====================  ==========================  ========================  ==============================================
layout                 ``sge_slice.gds``           ``sge_top.gds``           all, with the eight slices in the top's GDS
abstract               ``sge_slice.lef``           ``sge_top.lef``           all
database               ``sge_slice.odb``           ``sge_top.odb``           all, in the router's own format
DEF                    ``sge_slice.def``           ``sge_top.def``           all
netlist                ``sge_slice.v``             ``sge_top.v``             all, without supply pins
netlist with supplies  ``sge_slice_pg.v``          ``sge_top_pg.v``          all, with ``VDD`` and ``VSS`` on every cell
Liberty, SS            ``sge_slice_slow.lib``      ``sge_top_slow.lib``      SS, 0.63 V, 100 C
Liberty, TT            ``sge_slice_typical.lib``   ``sge_top_typical.lib``   TT, 0.70 V, 25 C
Liberty, FF            ``sge_slice_fast.lib``      ``sge_top_fast.lib``      FF, 0.77 V, 0 C
parasitics, slow       ``sge_slice_slow.spef``     ``sge_top_slow.spef``     extraction corner slow
parasitics, typical    ``sge_slice_typical.spef``  ``sge_top_typical.spef``  extraction corner typical
parasitics, fast       ``sge_slice_fast.spef``     ``sge_top_fast.spef``     extraction corner fast
constraints, func      ``sge_slice_func.sdc``      ``sge_top_func.sdc``      func: ``clk`` at 952 ps, ``scan_en`` held at 0
constraints, shift     ``sge_slice_shift.sdc``     ``sge_top_shift.sdc``     shift: every clock at 10 ns, ``scan_en`` at 1
=====================  ==========================  ========================  ==============================================

Each Liberty view is written in a session of its own, from the constraints
without their driving cells, and the top's views read the slice's view of the
same corner for each slice. The Liberty views carry no derates, so the
integrator applies the grade once, to the block's arcs as to the tile's own
cells, as the grade set-up script does (see the specification's Timing grade
section). The mode constraints are read as the flow reads them once the
clock tree is built: clocks are propagated, and each port budget names the
register nearest the mean clock arrival as its reference pin. They leave out
the derates for the same reason and keep everything else.

The views leave out the 600 ps bounds from ``rst_n`` and ``ring_rst_n`` to
their synchronizers, because a timing model keeps no path exception that ends
inside the block. Both inputs appear with plain setup arcs, and the bounds
stand in the mode constraints. The kit has one set of extraction rules, so a
level's three parasitics files come from the same extraction. On the release
layouts (run F2) the slice's three files differ in five values of one net, by
at most 0.5%, and the top's in at most 28 values, by at most 6.2%.

``make views-check`` reads the top's SS view back against the routed top,
timed nominal on the view's own parasitics and constraints. It compares every
input's setup and hold against its clock, every output's clock-to-output at
the view's zero input slew and 4 fF load, and the clock latency, and each must
match within 1% or 0.5 ps, whichever is larger. Minimum pulse width, minimum
period and output transitions are not compared. ``make views-check-selftest``
shows that a setup arc moved by 10 ps, a missing hold arc, an output without
arcs and a line that is no Liberty each fail the check.

Both the view sessions and the read-back take the inputs of a gate that carry
one signal one at a time, as the sign-off's timer does. The layout tool's
timer would otherwise take them as switching together, which it judged
differently while writing the view than while timing the routed top. On the
release layouts (run F2) every one of the 3,040 arcs matches: the worst
differences are 0.10 ps for setup, 0.01 ps for hold, 1.33 ps for
clock-to-output and 0.00 ps for clock latency.

Open items
----------

Release 1.1.2 is signed off at both levels. Two clock budgets of the plan
are missed: the match of the crossbar stages with the slices' port registers,
and the arrival of ``clk`` at the slice pins without derate. Insertion and
spread over every clock sink of both levels, SRAM clock pins included, meet
their limits. The README's Open section gives each open item with its figure
and run.
