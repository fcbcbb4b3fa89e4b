Slice timing in place
=====================

On the layouts of run C1 (slice S5, top T11), flat timing of the top with its
eight slices read +6.3 ps of setup at SS end of life, on
``u_slice2/u_lanes.product_q[2][23]`` to ``u_lanes.u_add_high.aligned_q[25]``,
while the slice's own sign-off read +17.3 ps as its worst. Fresh, the order
turned round (flat +74.3 ps, slice +63.4 ps). A slice's sign-off must bound
its inner paths where the slice stands, so we timed that one path both ways.

The path both ways
------------------

The slice column is the slice's sign-off: its timer, its extraction and the
slice's constraints, whose clock port is driven by a BUFx4 (the same session
reproduces the sign-off's +17.27 ps on its worst path). The flat columns are
``scripts/flat_timing.tcl`` before and after the change below. Times in ps at
SS end of life; clock arrivals are at the registers' clock pins, counted from
the clock edge at the level's own clock port.

===================================  ==============  ==============  ==============
Item                                 Slice sign-off  Flat, before    Flat, after
===================================  ==============  ==============  ==============
Launch clock arrival                 288.4           557.4           564.1
Capture clock arrival                217.1           426.6           432.9
Common-path credit                   27.8            87.0            87.7
Net clock skew (capture - launch     -43.5           -43.8           -43.5
+ credit)
Data path (clock pin to D)           826.6           841.9           826.7
Library setup time                   30.3            30.1            30.3
Slew at the slice clock pin          34.9            31.1            30.2
Slew at the root gate (CLK)          13.5            13.4            13.3
Parasitics                           sign-off's      layout flow's   sign-off's
                                     extraction      extraction      extraction
Gates whose inputs carry one signal  one at a time   together        one at a time
Slack                                +21.5           +6.3            +21.5
===================================  ==============  ==============  ==============

The clock that the top delivers changes nothing. The top's tree adds 269 ps
to the late launch and 210 ps to the early capture, the common-path credit
takes back the difference, and the net skew inside the slice is the same
within 0.3 ps. The slew at the
slice's clock pin (31 ps) is even a little sharper than the slice's
constraints assume (35 ps). The slice's constraints are therefore not kinder
than the top, and they stay as they are.

All 15 ps lie in the data path, and they came from two things that the flat
run read and the sign-off does not. Timed alone in the layout tool's timer,
the slice gave the flat run's slack to 0.01 ps, and then:

==========================================================  ==========  ===========
Slice alone, SS end of life                                 Path above  Slice worst
==========================================================  ==========  ===========
Layout tool's timer, flow extraction (as the flat run was)  +6.3        +6.3
Same, gates' inputs one at a time                           +14.8       +12.8
Layout tool's timer, sign-off extraction, one at a time     +21.5       +17.2
Sign-off's timer, sign-off extraction (the sign-off)        +21.5       +17.3
==========================================================  ==========  ===========

- The layout tool's timer takes inputs of one gate that carry the same
  signal as switching together and adds a delay for it (3.1 ps on the
  AO221x1 ``_36681_`` of the slice's worst path alone). The sign-off's timer takes them one at a time.
  This was 8.5 ps of the path above and 6.5 ps of the slice's worst.
- The flat run read the parasitics that the layout flow extracts, and the
  sign-off extracts its own. Its extraction gives 4.4 ps more slack on the
  slice's worst path. None of the layout tool's older extraction versions
  matched it (+13.6 ps at best).

The fix
-------

The flat run now reads what the sign-off reads. ``make flat-timing`` runs the
sign-off's parasitics check alone on each level into a folder of its own
(``build/flat/signoff``) and reads the SPEF files that it writes, and the flat
sessions take gates' inputs one at a time (the timer setting stands in
``tools/``). Each flat run also prints the worst path with both ends inside
one slice. The layouts are unchanged, so neither level's layout or sign-off
had to be redone.

After the change (``make flat-timing`` on the layouts of run C1), the slice's
own sign-off against the worst flat path inside a slice, in ps:

=====================  ===============  ============  ==========
Figure                 Slice sign-off   Flat, inside  Difference
=====================  ===============  ============  ==========
Setup, SS end of life  +17.3            +17.2         0.1
Hold, SS end of life   +36.6            +36.6         0.0
Setup, FF end of life  +213.9 (port)    +430.9        -217.0
Hold, FF end of life   +12.4            +12.4         0.0
Setup, SS fresh        +63.4 (port)     +80.0         -16.6
Hold, SS fresh         +36.6            +36.6         0.0
Setup, FF fresh        +217.1 (port)    +432.3        -215.2
Hold, FF fresh         +12.4            +12.4         0.0
=====================  ===============  ============  ==========

The slice's figures are those of its closing sign-off (end of life) and of a
run of its slack check with ``-D grade=fresh``. Where the slice's worst is a
port path, its budget is tighter than the top's real paths, so the slice bounds
the flat figure from below by a wide margin. Every figure of the slice stands
no more than 0.1 ps above the flat one.

The sign-off's extraction of the top also moved the flat clock figures: the
slice clock pins now read 281.6 to 313.2 ps at SS end of life (272.5 to 299.7
before), insertion 616.2 ps and spread 64.3 ps, and the worst port register
pair 50.7 ps (48.7 before). Both clock budget rows give the new figures.
