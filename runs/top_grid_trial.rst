Top: a grid trial after the first whole sign-off
=================================================

After run T6 the top's grid failed two ways: V6 spacing in the stacked vias
from the spine's M2 rails to the M7 straps, and a static drop of 4.51% (VDD)
and 4.73% (VSS) once each slice draws its measured 51.0 mW. A trial (T7) on
the working tree, not committed, changed only the grid script against T6:

========================  =========================  ============================
Setting                   T6                         T7 (trial)
========================  =========================  ============================
M2-to-M7 connection       default cut pitch          ``-cut_pitch {0.34 0.08}``
M7 straps                 0.544 um, 10.8 um pitch    1.088 um, 10.8 um pitch
M8 straps                 1.6 um, 12.5 um pitch      2.0 um (the layer's
                                                     widest), 12.5 um pitch
M9 straps under pads      1.6 um                     2.0 um
========================  =========================  ============================

The trial routed with no marker, and the routed gate passed at both corners
(setup +3.0 ps at SS end of life, hold +11.0 ps at FF, against +20.0 and
+12.9 on T6). A probe of the V6 layer in the spine (KLayout, cuts closer than
45 nm) found 129,976 pairs in T6's GDS and none in the trial's, so the cut
pitch cures the DRC markers.

``signoff run --only power,ir`` on the trial read 3.83% on VDD and 4.00% on
VSS, against 4.51% and 4.73% on T6. Doubling the strap metal took off less
than a sixth of the drop, so the straps' width is not what limits it. The
worst points stay at the slices' nodes (u_slice5 and u_slice0), which points
at the way into the slices' M6 pins (the V6 arrays under the M7 straps) or at
the bump plan for 2.4 W/mm2, not at the mesh. The trial was not committed:
its drop still fails, and its setup margin is thin. The next grid keeps the
cut pitch and looks at the M7-to-M6 connection over the slices first.
