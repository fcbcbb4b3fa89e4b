Slice routing: router markers at the SRAM pin edges
===================================================

Global routing of the slice has had no overflow in any run. The first routes
overflow by about 7,500 tracks, and the router's own iterations clear them to
zero edges short of tracks, at 20% use of M2 to M6. Detailed routing did not
close in the first three runs, and every marker that was left stood at the
pin edge of an SRAM. The runs below were made at commits d324257 (run 1) and
f87b05f (runs 2 to 4), with the same flow settings except for the change
named.

Run 1: markers at the mirrored accumulator
------------------------------------------

The router stopped after five rounds with 138 markers: 52 spacing and 26
end-of-line markers on M4, 31 cut spacing markers on V3, 7 shorts on M3 and
a few more of these kinds. From its report::

    violation type: Cut Spacing
      srcs: net:_04450_
      bbox = (83.8080, 36.4560) - (83.8260, 36.4800) on Layer V3

All of them lay between x = 83.69 and 83.91 um and y = 31 and 62 um, which is
the east edge of accumulator 3 (``u_owner.u_loop.g_macro[3]``), the regfile
that stands mirrored (MY) under the activation bank in the inner column. The
V3 cuts were placed at x = 83.817 um, outside the pins, with M4 jogs out of
each pin. The regfile's pins are 144 nm apart, half the pitch of the 256x64
RAM's, so jogs on neighbouring pins collide. The router's repair of its last
markers brought the count down to 85 and no further.

The unmirrored regfiles at the east edge routed clean. Their left edge lies
on the site grid at 118.000 um, where an M3 track runs 17 nm inside the pin
tips. The inner column's right edge was also placed on the site grid
(83.788 um), which puts the nearest tracks 7 nm inside and 29 nm outside the
pin tips of a mirrored macro.

Run 2: pins on the M4 tracks
----------------------------

A first guess was that the pins were off the M4 tracks in y, since every SRAM
row of pins lay 24 nm off the 48 nm grid. Moving every macro down onto that
grid left 117 markers at the same edge, so this change was taken back.

Run 3: inner column on the east column's track offset
-----------------------------------------------------

``columns.tcl`` now places the inner column's right edge so that an M3 track
runs as far inside its pins as at the east column (83.798 um instead of
83.788 um). The markers at the accumulator disappeared, and two were left::

    violation type: Metal Spacing
      srcs: net:_04095_ inst:u_replay.g_index\[0\].u_index.u_macro
      bbox = (17.7760, 43.3440) - (17.8000, 43.3920) on Layer M4

Both lay at the first pin (``rd_out[0]``, 48 nm above the bottom edge) of an
SRAM that abuts the macro below it in the requester column, whose M4
obstruction reaches right up to its top edge. The ECO stage could not mend
them.

Run 4: gaps between stacked macros
----------------------------------

``macro_place.tcl`` now leaves 0.12 um between stacked macros. The requester
column has 0.24 um to spare over its three macros, so two such gaps fill it.
Detailed routing then closed with no marker, and the ECO stage found none.

Figures
-------

==========================================  =======  =======  =======  =======
Run                                         1        2        3        4
==========================================  =======  =======  =======  =======
First-route overflow (tracks)               7,466    8,163    n/a      7,822
Final overflow (edges short of tracks)      0        0        0        0
Markers after detailed routing              138      117      2        0
Markers after the marker repair             85       n/a      2        0
Setup slack at global route (ps)            15.8     -2.9     10.3     10.3
==========================================  =======  =======  =======  =======

The global-route slack is the flow's own figure, with both corners in one
session. Run 3's first-route overflow was not recorded before the next run
replaced its logs. The router's own summary lines of these runs are kept in
``tools/logs/slice_route.txt``.

What run 4 left
---------------

Timing of run 4 at commit f87b05f, with no uncommitted RTL changes, in func
mode. The flow's figures come from ``report_routed.tcl`` (flow extraction
rules, one corner a session). The sign-off figures come from the timing
groups of the sign-off command, at end of life and with ``-D grade=fresh``.

===========================  ==========  ==========  ==========  ==========
Figure (ps)                  SS setup    SS hold     FF setup    FF hold
===========================  ==========  ==========  ==========  ==========
Flow, end of life            +6.3        +36.7       +214.4      +12.9
Flow, fresh                  +61.5       +36.7       +217.8      +12.9
Sign-off, end of life        +17.3       +36.6       +213.9      +12.4
Sign-off, fresh              +63.4       +36.6       +217.1      +12.4
===========================  ==========  ==========  ==========  ==========

Every timing group passed in both grades (slack, electrical, clocks, sdc,
constrained, exceptions, corners and parasitics). The worst setup path at SS
runs from the gradient lanes' product register into the reduction adder
(``u_lanes.product_q`` onwards, about 30 cell levels). The worst hold at FF
is ``u_replay.req_out_grad[58]`` to ``u_outstanding.gather_data_q[63]`` in
sign-off, and an SRAM write-data pin, where the macro asks for 50 ps of hold,
in the flow's report.
