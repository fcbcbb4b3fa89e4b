Release runs
============

``signoff run --release`` holds a level to the release bars, under which
nothing may stand open. Both runs were made in the project's own checkout on
this machine's build, whose layouts are those of run C1 (S5 and T11), at
commit 2af2162, the slice from 06:33 and the top from 06:52, one after the
other.

Slice
-----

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
---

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
