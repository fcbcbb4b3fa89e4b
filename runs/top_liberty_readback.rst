Top: Liberty read-back of the hold arcs at the router link (run C1)
===================================================================

The top's hand-off views are written from its routed database, one session a
corner, and ``make views-check`` reads the SS Liberty view back against the
routed top timed nominal on the same parasitics and constraints. Every arc
must match within 1% or 0.5 ps. On the layouts of run C1, 3,031 of the 3,040
arcs matched. Nine hold arcs of ``router_rx_tdata[0]`` to ``[3]``,
``wgrad_tready`` and ``router_tx_tready`` asked 3.3 to 6.5 ps more hold than
the routed top, the worst of them at ``router_rx_tdata[0]`` (rising)::

    hold                       470  6.53 ps (2.24%) at router_rx_tdata[0] clk rise, view 297.87, routed 291.34
    FAIL liberty read-back: 9 faults in 3040 arcs

One path, two timings
---------------------

The view's 297.87 ps comes from ``u_link.u_unload.rows_to_issue[0]``: with
that register's hold check turned off, the arc fell to 295.76 ps, and with
every other register that the input reaches turned off it stayed at
297.87 ps. The routed top asks 290.48 ps of hold for that register, below
its worst register ``u_link.state[0]`` (291.34 ps). We compared the two
timings of this one path piece by piece. The view writer prints no path,
so its figures were found by giving one cell an early or late derate of its
own and reading how far the arc moved in a view written in the same
session. The writer's clock arrival and hold time below are inferred: the
clock probes moved the view exactly as the routed timing, and with the gate's
delay found that way the sum leaves the hold time unchanged. The probes were
sessions of the router on copies of the C1 views and are not kept.

=====================================  ===================  ===================
Piece                                  View writer          Routed timing
=====================================  ===================  ===================
Clock arrival at the register, late    480.02 ps            480.02 ps
Clock gate on the register's branch    none                 none
Common path credit                     none (input path)    0.00 ps
Data from the port to ``_49317_/C2``   170.23 ps            170.23 ps
``_49317_`` C2 to Y, falling           about 23.7 ps        31.07 ps
Library hold time                      11.79 ps             11.79 ps
Hold asked of the port                 297.87 ps            290.48 ps
=====================================  ===================  ===================

The register's clock leaves the trunk at ``clkbuf_leaf_31_clk``. The wake
gate ``u_clock.u_wgrad_gate`` lies only on the branch of the input's reference
register, and that arrival cancels out of the figure. A late derate of 1.2 on
the leaf buffer or on ``clkbuf_2_0_0_clk`` moved both timings by the same
9.5 ps and 8.9 ps. Early derates of 0.8 on ``hold32912``, ``_46549_``,
``rebuffer14595`` and ``rebuffer29102`` moved both timings by the same amount
within 0.01 ps. A derate on the six cells that drive the gate's other seven
inputs moved neither. Only the gate itself, ``_49317_``
(``AO332x1_ASAP7_75t_R``, which drives the register's D), moved them apart:
4.73 ps in the view against 6.21 ps in the routed timing, so the writer timed
it at about 23.7 ps.

Ruled out
---------

- Session set-up. A view written in the read-back's own session (same SS
  libraries and slice view, the same SPEF, no derates, constraints without
  driving cells) gave the same 297.87 ps.
- Library or corner. The 31 conditional arcs from C2 to Y of the RVT SS cell
  give 31.07 ps at the least at the path's slew (14.6 ps) and load (0.61 fF).
  The writer's 23.7 ps is below every one of them. Swapping the gate for its
  LVT variant in both timings left a gap of the same kind (305.25 against
  298.48 ps).
- Clock gate, latency, common path credit, derates and slews, as the table
  shows.

Cause
-----

By default the router's timer times a gate whose inputs carry one signal as
if those inputs switched together. This gives earlier early edges and later
late edges than the tables of any single input. It is the only way we found
to reach 23.7 ps through this gate, and it was applied to ``_49317_`` while
the view was written but not when the routed top was timed. Elsewhere the
two timings agreed on it: ``_48438_`` in front of ``u_link.state[0]`` gets it
in both. With the inputs taken one at a time in both sessions the path agrees
(289.99 ps in the view, 290.00 ps routed). We did not find why the writer
judges this gate's inputs to switch together and the routed timing does not,
because the writer's own steps cannot be seen.

The sign-off's timer takes a gate's inputs one at a time. A probe in OpenSTA
on the views' netlist and SPEF of the top agreed with the one-at-a-time
timing within 0.35 ps (largest hold asked of each input):

=========================  ==========  =============  ==========
Input and edge             OpenSTA     One at a time  Together
=========================  ==========  =============  ==========
``router_rx_tdata[0]`` ^   290.34 ps   289.99 ps      291.34 ps
``router_rx_tdata[7]`` v   247.43 ps   247.14 ps      267.30 ps
``router_rx_tdata[17]`` v  239.29 ps   239.00 ps      258.21 ps
``ring_in_data[8]`` v      -31.09 ps   -31.16 ps      -14.69 ps
=========================  ==========  =============  ==========

The probe read the abstract constraints with the three pattern queries of the
synchronizer and handshake endpoints written as plain wildcards, because
OpenSTA's ``get_pins -regexp`` refused them. Those queries pick only
exception endpoints of registers and resets, not the inputs' paths.

Fix
---

The view sessions (``flow/sge_slice/abstract.tcl``) and the read-back
(``scripts/liberty_readback.tcl``) now source the timer settings that
``tools/views.mk`` names. These are the flat timing runs' settings, which take
a gate's inputs one at a time. Both levels' views are written this way.

=================================  ======================  ======================
``make views-check`` on run C1     Before                  After
=================================  ======================  ======================
Setup, worst difference            0.24 ps                 0.24 ps
Hold, worst difference             6.53 ps                 0.01 ps
Clock-to-output early, late        0.99 ps, 0.72 ps        0.99 ps, 0.72 ps
Clock latency                      0.00 ps                 0.00 ps
Verdict                            9 faults in 3,040 arcs  PASS, 3,040 arcs
=================================  ======================  ======================

``make views-check-selftest`` still fails each of its four bad inputs. The
read-back also fails when only one of the two sessions takes the setting:
the new view against a routed report timed with inputs together, and the C1
view against the new routed report, both give 42 faults (hold up to
20.16 ps, setup up to 6.40 ps apart).

Change in the views
-------------------

The slice's views of run C1 did not change at any corner. At the top only
the input checks moved, and every one that moved at SS became shorter.
Clock-to-output and latency arcs stayed the same. Arcs that moved by more
than 0.5 ps, read at zero slews (the largest move of each kind is a
shortening):

======  ====================  ====================
Corner  Hold arcs             Setup arcs
======  ====================  ====================
SS      154, up to 20.16 ps   72, up to 6.40 ps
TT      124, up to 13.68 ps   71, up to 3.59 ps
FF      90, up to 9.93 ps     66, up to 2.72 ps
======  ====================  ====================

Not checked
-----------

- Why the view writer times ``_49317_`` with its inputs switching together
  and the routed timing does not.
- The slice abstract that the top's layout reads (``make slice-abstract``) is
  still written with the timer's default. The slice's hand-off views did not
  move under the setting, but that abstract was not rewritten.
- No sign-off run was made on the new views. The OpenSTA probe covers four
  inputs, not every arc.
