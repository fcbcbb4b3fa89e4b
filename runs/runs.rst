Runs
====

Each row is one run of the flow or the sign-off command. Records of the runs
that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - S1
     - 0262f58
     - slice
     - synthesis
     - estimate -25
     - 
     - 
     - 
     - 
     - 7,211 (29,414 cells)
   * - S2
     - 8584b36
     - slice
     - placement
     - 0 (worst +28.2)
     - 0
     - (ideal clocks)
     - 
     - 
     - 3,703 cells, 3,591 macros
   * - S3
     - f87b05f
     - slice
     - GDS, sign-off timing
     - 0 (worst +17.3)
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 4,533 cells, 3,591 macros
   * - T1
     - 0262f58
     - top
     - global route, 90 um spine
     - 
     - 
     - 
     - 1,124 tracks
     - 
     - 
   * - T2
     - 0262f58
     - top
     - placement and global route, 107 um spine
     - 0 (worst +67.6)
     - 0
     - +36.4 (ideal clocks)
     - 0 (17 edges over derated capacity)
     - 
     - 

Records
-------

- ``slice_cts_sram_clocks.rst``: the SRAM clock pins taken off the macro tree.
- ``slice_route_pin_edge.rst``: router markers at the SRAM pin edges, and
  the column offsets that cleared them.
- ``slice_signoff.rst``: the first sign-off of the routed slice.
- ``top_spine.rst``: the spine height from the first global route.
