Closing sign-off (run C1)
=========================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=4`` ran on a clean clone of
commit e040d46, with an empty ``build/``, from 03:56 to 05:36. During the
run the clone was brought forward over commits that changed only
``signoff/pending`` and ``runs/``: it stood at 3929c0f when the top's
sign-off began, so the top was judged without the LVS wells row, and 748e906,
which reworded the mutant row only, came in while that run went on. Synthesis and
layout of both levels came out identical to runs S5 and T11 (the routed DEFs
have the same checksums), the slice in under two minutes and the top in about
eight.

Slice
-----

::

    PASS  slack        36 of 36 items passed, 173 s
    PASS  lvs          7 of 7 items passed, 226 s
    PASS  drc          3 of 3 items passed, 710 s
    PASS  mutants      2 of 2 items passed, 714 s
    PASS  ir           2 of 2 items passed, 804 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sge_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +17.3 ps at SS end of life, hold +12.4 ps at FF, drop 0.55%, 51.0 mW,
outline 127.44 by 108.0 um (13,763.5 um2, within the goal of 13,391 to
13,823 um2).

Top
---

::

    PASS  bench        16 of 16 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  slack        36 of 36 items passed, 416 s
    PASS  gatesim      24 of 24 items passed, 721 s
    OPEN  mutants      1 of 2 items passed, 1191 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  lvs          7 of 7 items passed, 1394 s
    PASS  ir           2 of 2 items passed, 1511 s
    PASS  drc          3 of 3 items passed, 4302 s
            note: the deck ran on 361 of the die's 1802 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN sge_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +18.7 ps at SS end of life, hold +13.3 ps at FF, drop 0.88% VDD and
0.75% VSS, 180.7 mW, outline 529.9 by 331.3 um (175,551 um2, within the goal
of 177,000 um2), coverage 99.9% of lines and 99.8% of branches. LVS passes all
seven items now that both levels place one tap master. ``lock`` was not
applicable in the clone, which has no copy of the locked limits beside it to
compare with (the configurations include ``signoff/*.limits.toml``, which
match them), and ``record`` wrote its 19 figures to ``runs/signoff.csv``
without comparing them.

Own checks
----------

The same ``make signoff`` then ran ``make -k own-checks``:

=============================  ================================================
Check                          Result
=============================  ================================================
``xcheck``                     0 unknown control outputs after reset
``scan-slice``, ``scan-top``   8 and 4 chains shift at their traced lengths
``cell-mix-*``                 SLVT 0%; hold buffers 2.87% (slice), 4.51% (top)
``flat-timing``                setup +6.3 / +74.3 ps (SS end of life / fresh),
                               hold +12.9 / +12.9 ps (FF), insertion 609.3 ps,
                               spread 64.5 ps
``port-match``                 FAIL, worst pair 48.7 ps (u_slice6), listed
``idle-power``                 0.985% of full load
``ir-sum``                     1.42% VDD, 1.30% VSS
``top-wells``                  every n-well reaches a tap
``slice-utilization``          61.68% = 8,178.91 / 13,259.64 um2
``cell-breakdown``             59,728 placed cells (top), 35,873 (slice)
``*-clock-layers``             16 slice trunks, 152 ``clk`` and 2 ``ring_clk``
                               trunks at the top, all on their layers
``power-sources-check``        720 feed points a net, all on the straps
=============================  ================================================

The run ended with exit code 2, from the top's open mutant item and the port
register match, both in ``signoff/pending``. The slice clock pins read 272.5
to 299.7 ps at SS end of life (235 to 259 ps nominal), the listed pin budget
miss.
