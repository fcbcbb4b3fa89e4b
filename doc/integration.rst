Integration notes
=================

Rodezite-SGE is handed to chip integration as one hard macro (``sge_top``)
that holds eight hardened slices. This page lists what the tile around it must
provide and what it may assume. Port lists, formats and registers are in the
interface document.

Clocks and resets
-----------------

``clk`` runs at 1.05 GHz and enters at the centre of the north edge.
``ring_clk`` runs at 100 MHz, asynchronous to ``clk``. In scan shift both run
at 100 MHz. Both resets are asynchronous at the pins and synchronized inside,
and each must stay low for at least 40 ns. They may be applied alone or
together, in any order.

Memory contents are undefined after power-up and after a core reset. The
host must load every index list, activation row and output-gradient row a
layer reads, and zero (by load, or by a previous unload) every accumulator row
it adds into, before writing ``START``.

Host sequence
-------------

A layer runs as follows:

1. Load the index lists, activation banks, output-gradient rows and
   accumulator rows over the router link.
2. Write ``ENTRIES`` and ``ROWS``, then ``START``, over the register ring.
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

Power
-----

The block's grid is an M8 and M9 mesh. We assume 16 um bump pads on a 50 um
pitch, with the supply fed over the M9 straps under each pad. VDD pads are
centred at 25 um plus multiples of 50 um in x and y from the block's lower
left corner, and VSS pads 25 um further on in both, wherever a whole pad fits
on the block (60 pads of each net). Four 1.8 um M9 straps run under each
column of pads. M8 and M9 carry
power only. The block's own static drop is within 1.8% at the top and 0.7% in
each slice, 2.5% in all. While the engine idles every slice's clock tree is
stopped at its root gate, and the idle standard-cell power is at most 15% of
full load.
