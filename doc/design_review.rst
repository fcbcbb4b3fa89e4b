Design review
=============

The plan was reviewed before any design work, from the statement of work and
the plan alone. Each finding
below came with a failing case, was checked against the kit's LEF and Liberty
files, and led to the fix shown. No requirement was eased. A second reading
of the plan added the cases S1 to S4. The last column names the test or run
that covers each finding; where that run does not exist yet, the entry says
so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A west macro column of activation, output-gradient and both index
       memories is 147.6 um tall in a 147 um slice, and 62% of 140 x 147 um
       assumes 0.25 um2 a cell where ASAP7 averages about 0.15.
     - high
     - Three macro columns of at most 105.6 um, pins facing their logic; the
       slice outline follows the first synthesis at 62%.
     - Floorplan check in CI; early sign-off on the placed slice.
   * - DR2
     - Every request and gather bus runs the spine's length, about 1,600
       wires at a cut inside an end column; a 60 um spine gives them 72% of
       its M4 and M6 tracks before cells, clock and power.
     - high
     - Spine height taken from the densest cut at half of the M4 and M6
       tracks (about 90 um), then checked at global route.
     - Top global route with the slices as blocks: no overflow in the spine,
       congestion map in the run records.
   * - DR3
     - Back-to-back requests to one column need a forwarded FP32 add in one
       cycle: about 825 ps remain after margins, and the add is about 33
       levels, 1,100 ps or more at end of life.
     - high
     - Accumulate add in two stages with the sum forwarded into the first;
       accumulate path decoupled from the fixed-latency return;
       same-column operands combined in pairs ahead of the loop (S1).
     - Slow-corner end-of-life timing of the loop; bench run with
       same-column requests 1 to 5 cycles apart, bit-exact against the
       model; accumulate pipeline model.
   * - DR4
     - Nominal insertion budgets of 300 + 300 ps become 694 ps at the late
       clock derate of 1.157, over 650; top registers matched within 50 ps
       leave little of the 120 ps skew.
     - high
     - Budgets of 250 ps (top trunk) and 280 ps (slice tree, root gate
       included), 613 ps derated; top registers facing a slice branched at
       its clock pin and matched within 30 ps.
     - Flat timing across both levels at SS and FF, fresh and end of life,
       with latest arrival and spread over every register and SRAM clock
       pin (``make flat-timing``); the match of each pair that meets at a
       slice pin (``make port-match``, over 30 ps and in the open list).
       The README's Targets and results table gives both for the release.
   * - DR5
     - Bump-centre feed points on ASAP7's thin M9 read about 1.7% of drop at
       the top, over a 1.5% share.
     - medium
     - Feed over the M9 straps under 16 um pads on a 50 um pitch; the 2.5%
       shared as 0.7% in the slice and 1.8% at the top.
     - Sign-off drop at both levels with the workload's power; the sum of
       both levels' drops (``make ir-sum`` on the two sign-off reports).
   * - DR6
     - An unload returning two gather beats per row, with the gather select
       covering one beat per grant, drops or collides the second beat after
       the row was cleared.
     - high
     - Unload sends two half-row requests per row, each reading and clearing
       one macro and returning one beat.
     - Bench unload of every bank, all 128 bits checked, rows zero
       afterwards.
   * - DR7
     - The BF16 product's exponent range is twice FP32's: 2^100 x 2^100
       wraps to 2^-56 in 8 bits, and infinity times zero was undefined.
     - high
     - Multiplier with a 10-bit exponent, overflow to infinity, underflow
       and subnormal inputs to zero, canonical NaN; the same rules in the
       model.
     - Bench arithmetic corner vectors through both lane kinds, bit-exact
       against the model.
   * - DR8
     - Reading a word holding two entries once, the second entry issues a
       cycle later and reaches the lanes nine cycles after its read.
     - medium
     - Each entry is read in the cycle before it issues.
     - Assertions in the slice and the top on the round trip of every
       conflict-free entry, run by every bench run.
   * - DR9
     - With the root gates closed, a synchronous reset gives gated registers
       no clock edge, so stale valids survive reset.
     - high
     - The synchronized reset forces every clock gate open; reset and enable
       port registers sit on the ungated branch.
     - Bench reset while idle with every gate closed, then a layer against
       the model; four-state reset simulation (not built yet).
   * - DR10
     - A 16-cycle core reset ends before the ring half sees it, so a pending
       ring write can be performed twice.
     - high
     - Minimum reset length 40 ns for both resets; each half of the
       handshake stays in reset until the other domain's reset has come back
       through a synchronizer.
     - Bench core reset at the minimum length over ten ring phases with a
       write pending in each handshake phase; handshake model.
   * - DR11
     - The clock-enable port register at the slice root sits about 150 ps
       from the mean of the other port registers, against a 47.6 ps rule.
     - medium
     - Clock-enable and reset port registers on an ungated branch matched to
       the gated port registers' mean.
     - Slice sign-off timing, port skew and clock-gating checks (not run
       yet).
   * - S1
     - A column used by a different requester in every group, with no bank
       conflict, reaches its owner every cycle; a loop that takes one
       operand per column every second cycle fills its queue and halves
       throughput.
     - high
     - Same-column products paired ahead of the loop in arrival order, so
       the loop needs at most one operand per column every second cycle and
       the result never depends on timing.
     - Bench same-column run prints its throughput (at least 7,900 per
       1,000 cycles), bit-exact against the model; accumulate pipeline
       model.
   * - S2
     - An unload started right after the layer's last beat can read an
       accumulator before its queued additions have landed, and those writes
       then undo the clear.
     - high
     - Each slice reports that its accumulate path has drained; the layer
       ends, and loads and unloads start, only after all eight do.
     - Bench run with an unload at once after the last beat; request model
       property that a layer ends only after every accumulate has landed.
   * - S3
     - A ring with no ready and one frame stage has no slot for a delayed
       answer or a second access, and a master cannot tell a lost access
       from a slow one.
     - high
     - Every frame is answered in its own slot with done, busy or error;
       read data waits in the node for a later collect frame.
     - Bench ring run with other tiles' frames every cycle, busy and error
       answers and collect.
   * - S4
     - A core reset in mid-layer leaves old sums in the accumulator SRAMs,
       which cannot be cleared within the reset, and the next layer adds to
       them; after power-up they hold random values.
     - medium
     - Memory contents are undefined after power-up and reset; the host
       loads or unloads every accumulator row before a layer uses it.
     - Bench reset runs reload the accumulators; gate-level runs start from
       random memories.
