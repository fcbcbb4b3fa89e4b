Clock-path transition at the top's clock root
=============================================

The statement of work limits transition to 100 ps on data nets and 60 ps on
clock nets at every corner, and the constraints set both (the
specification's Timing grade section). On the top of release 1.1.1 (layout
T23) the input of the first inverter below the clock root,
``clkbuf_1_0_0_clk/A``, rose in 60.23 ps at SS with the sign-off's
extraction, 0.23 ps over the clock-path limit, in both modes. The sign-off command passed
its electrical check on that layout, and so did the flow's own repair.

Cause
-----

The timer's limit check reads only the design-wide limit. On T23, in
OpenROAD with the routed stage's extraction (made from the DEF as the
sign-off makes it) and the SS libraries, ``report_check_types -max_slew``
gives the worst transition as 81.53 ps at a data pin against 100 ps and no
violator, while the same session reads 60.23 ps at ``clkbuf_1_0_0_clk/A``:
the 60 ps set on the clocks' paths is not applied. Nothing in the flow read
clock pins against it either.

The clock root ``clkbuf_0_clk`` (an RVT ``INVx11``) stands at the die's north
edge beside the ``clk`` pin, at (261.0, 330.5) um, and drives one load, the
inverter ``clkbuf_1_0_0_clk`` at (263.5, 242.5) um, through 88 um of trunk.
The root's own output rises in 38.6 ps; the wire's resistance takes it to
60.23 ps at the far end. The next pins down read 57.98 ps and lower in the
same session.

Change
------

The routed stage of each level now reads every pin of the clock networks
against the clock-path limit after threshold recovery, on that stage's
extraction, made from the DEF as the sign-off makes it (commit cb7b293). A pin over the limit
has its driver swapped to the LVT twin, which has the same layout but the
threshold implant, so no wire moves. The stage stops the layout if a pin stays
over, or if the driver has no faster twin. The limit is read from the
constraints, which keep it in one place for this use.

Flat timing now reads every leaf pin of the clock networks of both levels
(49,157 pins, 14,229 at the top and 34,928 in the slices) against the same
limit at SS end of life, where transitions are longest, and its judge fails
a miss (``clock_transition_*`` lines). The FF runs do not read them; the
routed stage reads both corners at once.

Bad inputs
----------

The routed stage with swapping turned off (``CLOCK_TRANSITION_REPAIR=0``),
run on T23 with its routed stage's extraction, stopped as it must::

    clock_transition: before: 14237 clock pins, 1 over the clock-path limit of 60.0 ps
    clock_transition:   clkbuf_1_0_0_clk/A                                            60.28 ps
    ERROR: clock_transition: 1 clock pins stay over the clock-path limit

The layout tool's timer reads 60.28 ps where OpenROAD's reads 60.23 ps.
Flat timing on T23 (both levels with the sign-off's extraction) failed too::

    clock_transition_max 60.28 clkbuf_1_0_0_clk/A
    FAIL clock_transition 60.3 ps (limit <= 60)
      FAIL clock transition 60.28 ps at clkbuf_1_0_0_clk/A > 60.0 ps

``make flat-timing-selftest`` requires the loaded SRAM write clock net of its
second case (60 times its wire resistance) to fail the limit, and the real
layout to pass it. On T24 it passed, with the loaded net's SRAM pin at
247.00 ps::

    FAIL clock transition 247.00 ps at u_slice0/u_owner.u_loop.g_macro[0].u_bank.u_macro/wclk > 60.0 ps

Layout T24 and run F2
---------------------

``make all`` at commit 40198d2 with four threads gave the slice of layout S7
again (DEF md5 ``5530d8e0``) and top layout T24 (DEF md5 ``5a8e6451``). The
slice's stage found no pin over the limit (worst 56.15 ps). At the top the
stage swapped one cell::

    clock_transition: clkbuf_1_0_0_clk/A at 60.28 ps: clkbuf_0_clk from INVx11_ASAP7_75t_R to INVx11_ASAP7_75t_L
    clock_transition: after: 14237 clock pins, 0 over the clock-path limit of 60.0 ps

T24's DEF differs from T23's in that cell and the two fill cells beside it,
which follow its threshold. The root feeds every sink of ``clk``, so every
arrival moved by the same 5.9 ps and no skew changed. Run F2 is
``make flat-timing`` and the checks after it on S7 and T24:

=================================  ==================  ==================
SS, end of life, flat              T23 (run F1)        T24 (run F2)
=================================  ==================  ==================
Worst clock-pin transition         60.28 ps (FAIL)     57.91 ps
``clkbuf_1_0_0_clk/A``             60.28 ps            57.50 ps
Insertion, every sink              634.9 ps            629.0 ps
Spread                             52.5 ps             52.5 ps
Slice clock pins                   316.4 to 327.1 ps   310.5 to 321.2 ps
Port register match                32.7 ps             32.7 ps
Setup, flat (SS EOL / fresh)       +5.0 / +63.6 ps     +5.0 / +63.6 ps
Hold, flat (FF EOL / fresh)        +12.4 / +12.4 ps    +12.4 / +12.4 ps
Router input setup                 +28.53 ps           +30.46 ps
=================================  ==================  ==================

The worst clock pin on T24 is ``clkbuf_leaf_33__13909_/A``, a leaf buffer
below the clock gate of the request crossbar's group queue entry 4, at
57.91 ps, as on T23.
``make top-routed-check`` read -19.0 ps of setup at SS on the layout tool's
own extraction, as on T23 (listed), and passed the rest. ``make views`` wrote
both levels' views in 49 s on four cores beside a sign-off run, and
``make views-check`` read all 3,040 arcs back (worst 0.10 ps setup, 0.01 ps
hold, 1.33 ps clock-to-output, 0.00 ps clock latency). The parasitics views
differ as on T23: the slice's in five values of one net, by at most 0.5%, the
top's in 23 (typical) and 28 (fast) values, by at most 6.2%.
