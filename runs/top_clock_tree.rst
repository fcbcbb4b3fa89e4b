Top: clock tree against the slices' own trees
==============================================

The top's tree has to reach two kinds of sink: its own 12,245 registers, and
the clock pins of the eight slices, behind which each slice has about 230 ps
of tree of its own. The tree builder reads that latency from the slice's
timing view (``max_clock_tree_path``) and clocks the top's registers so much
later than the slice pins.

First tree (run T3, then T4)
----------------------------

The first tree (T3, a trial on the working tree ahead of commit ac71bc2) was
built against views that the abstract step had written under the end-of-life
derates. The top then derated the slice's arcs a second time. Measured at SS
end of life with estimated wires (4_1_cts):

==========================  ==================  ==================
Figure                      Views derated (T3)  Views nominal (T4)
==========================  ==================  ==================
Slice clock pins            378 to 387 ps       341 to 351 ps
Top registers               644 to 676 ps       606 to 645 ps
==========================  ==================  ==================

The abstract step now removes every derate before it writes a view
(``unset_timing_derate``), so that the top applies the grade once. The
``max_clock_tree_path`` values themselves did not change, since the tool
writes them without derates, but the setup, hold and clock-to-output arcs of
the slow view fell by up to 50 ps.

What did not help
-----------------

Each of these was tried on the placed top with the tree builder alone, one
corner loaded, and judged by the slice pins' and registers' arrival at SS end
of life:

- An own trunk (a root buffer under the clock port, then the spine centre,
  the two half spines and one buffer a column) for the slice pins. The builder
  then hung the trunk's root 138 to 169 ps down its own tree, and the top's
  registers stayed at 700 ps.
- Feeding the crossbar's group-queue gates and the gradient queues' gates
  straight from the clock, without the stage gate above them. No change: the
  registers were held at the slices' pins plus their latency either way.
- A root buffer of BUFx24, LVT buffers only, or larger sink clusters. Either
  no gain or a spread of 73 ps between the slice pins.

With ``-no_insertion_delay`` the builder left the top's registers between 405
and 804 ps, so its own tree over the spine is the slow part, not the balance
against the slices.

Result on the routed top (run T6)
---------------------------------

Extracted wires, ``6_final.odb`` of commit 3e40e10:

==========================================  ===================  =================
Figure                                      End of life          Fresh
==========================================  ===================  =================
Slice clock pins                            300.1 to 313.4 ps    276.0 to 289.3 ps
Top registers                               544.5 to 605.2 ps    499.4 to 554.6 ps
All registers of both levels (flat)         insertion 600.7 ps,  
                                            spread 57.4 ps
==========================================  ===================  =================

The flat figures come from ``make flat-timing``. Insertion and spread meet
the 650 and 120 ps limits. The slice pins are reached 259 to 271 ps after the
clock port without the derate, against the plan's 250 ps budget, and this
miss stands in ``signoff/pending``. The slices' trees then take the rest of
the latency, so the total still leaves 49 ps of the 650.
