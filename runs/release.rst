Release runs
============

Release 1.0.1 (run R2)
----------------------

``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=4`` ran from 18:12 to
20:05 on a clean clone of commit 1fcb22f beside the project's locked limits,
with an empty ``build/``. It built both levels from the committed files,
judged each under the release bars (the slice first, then the top) and then
ran every own check. The routed DEFs of both levels came out identical to
those of runs S5 and T11 (same checksums), so R2 judged the same layouts as
C1.

::

    PASS  lock         2 of 2 items passed, 0 s
    ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 431 s
    PASS  gatesim      24 of 24 items passed, 700 s
    FAIL  mutants      1 of 2 items passed, 993 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  lvs          7 of 7 items passed, 1417 s
    PASS  ir           2 of 2 items passed, 1624 s
    PASS  drc          3 of 3 items passed, 3780 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sge_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The slice passes its release run. The top fails it on the mutant draw alone,
at 25 of 30 with 26 needed, with the same five survivors as C1. No recorded
figure moved (``record`` passed at both levels), so ``runs/signoff.csv``
was not written again. Setup +17.3 ps and hold +12.4 ps at the slice, setup
+18.7 ps at SS end of life and hold +13.3 ps at FF at the top, drop 0.55%
and 0.88%.

The own checks that followed all passed but the port register match
(50.7 ps against 30 ps, listed). Flat timing now reads the sign-off's own
extraction (``runs/slice_timing_in_place.rst``): setup +17.2 ps at SS end of
life and +80.0 ps fresh, hold +12.4 ps at FF, insertion 616.2 ps, spread
64.3 ps. The commits after 1fcb22f change no input of the sign-off (view
rules, proofs, records and documents only), and release 1.0.1 is named at
d010c37, where CI passed in a clean clone (30 steps, 1 listed miss).

Release 1.0
-----------

``signoff run --release`` holds a level to the release bars, under which
nothing may stand open. Both runs were made in the project's own checkout on
this machine's build, whose layouts are those of run C1 (S5 and T11), at
commit 2af2162, the slice from 06:33 and the top from 06:52, one after the
other.

Slice
~~~~~

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        ...
    PASS  gatesim      24 of 24 items passed, 953 s
    PASS  drc          3 of 3 items passed, 984 s
    PASS  mutants      2 of 2 items passed, 1040 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice passes its release run. Here ``lock`` compared the project with
the locked limits and ``record`` held the figures to ``runs/signoff.csv``,
which the closing run's clone could not do.

Top
~~~

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 513 s
    PASS  equiv        6 of 6 items passed, 675 s
    PASS  slack        36 of 36 items passed, 692 s
    PASS  lvs          7 of 7 items passed, 1453 s
    PASS  ir           2 of 2 items passed, 2152 s
    FAIL  mutants      1 of 2 items passed, 2996 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 5963 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sge_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the pending list does not apply, so the mutant draw,
open in the closing run, fails here.
