Top LVS wells with one tap master (run T10)
===========================================

On runs T6 and T9 the top's LVS failed one item, ``wells``: 2,688 n-wells
reached no tap, all of them inside the hardened slices. The slice chose its
tap cell from its first threshold (LVT, so ``TAPCELL_ASAP7_75t_L``) and the
top from its own (RVT, ``TAPCELL_ASAP7_75t_R``). The check judges the top's
layout, where the slices' tap master is one that the top itself never places,
so the taps inside the slices were not counted. Our pending row had put this
down to the command, from the count alone.

Both layout configurations now name ``TAPCELL_ASAP7_75t_L`` (``TAP_CELL_NAME``).
The two masters have the same outline, and the slice and the top were laid
out again: the slice's DEF and views came out byte for byte as before, and the
top's tree, routing and timing as in T9 (run T11). The top's LVS, run alone on
the GDS of run T10, which has the same taps (``signoff run --only lvs --out
build/so_lvs_t10``, 668 s):

::

    PASS  lvs          7 of 7 items passed, 668 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: sge_slice

``wells`` now reads ``0 n-wells reach no tap (fill every row)``. The row goes
from ``signoff/pending``. ``make top-wells`` stays as an own check.

The sign-off's LVS ``wells`` item has passed on the top's GDS in run C1 and
every run since, so the own check that stood in for it (``make top-wells``,
which merged the well layer of the whole GDS and looked for a tap on each
n-well) is removed with its bad-input test, and CI and ``make own-checks`` no
longer run it.
