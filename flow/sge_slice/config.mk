# sge_slice layout settings, read by the flow's Makefile from the project root

export DESIGN_NAME     = sge_slice
export DESIGN_NICKNAME = sge_slice
export PLATFORM        = asap7
SLICE_FLOW = flow/sge_slice

# Netlist and constraints
export SDC_FILE = constraints/sge_slice.sdc
export CORNER   = WC
export ASAP7_USE_VT = LVT RVT
# One tap master at both levels, so that the top's well check knows the slices' taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Outline
# The first full synthesis gave 3,702 um2 of standard cells (29,414 cells).
# Scan flops, port buffers, ties and sizing then added 20% by the end of
# placement, and the clock tree and hold buffers are given 5% more. With
# 3,592 um2 of macros, 62% utilization needs 13,260 um2 of core: 392 rows
# (105.84 um), just over the 105.6 um requester column, by 2320 sites
# (125.28 um), inside a margin of 1.08 um.
export DIE_AREA  = 0 0 127.44 108.00
export CORE_AREA = 1.08 1.08 126.36 106.92

# Layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Floorplan
export POST_FLOORPLAN_TCL  = $(SLICE_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS      = $(SLICE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl

# Placement
export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/layer_rc.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export PLACE_DENSITY    = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT  = 100
export SKIP_LAST_GASP   = 1

# Corners
# Repair sees the slow and the fast corner together, with the SRAM views in
# both. Hold is repaired 10 ps past zero, because the SRAM inputs need 50 ps
# of hold and their margin shrinks between global-route estimates and
# extraction.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# Clock tree
# Port budgets count from the built tree, so the constraints are read again
# after it and timing is repaired there instead of in the stock step.
export SLICE_SDC = constraints/sge_slice.sdc
export PRE_CTS_TCL  = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Routing
# The router's last markers are mended on the routed database before fill.
export PRE_FILLCELL_TCL = tools/routed_eco.tcl
# LVT cells that timing does not need go to their RVT twins on the routed
# database, since the slice idles with its clock gated and leakage dominates.
# Clock pins are then read against the clock-path transition limit.
export ROUTED_ECO_STEPS = $(SLICE_FLOW)/leakage_recovery.tcl $(SLICE_FLOW)/clock_transition.tcl
export LEVEL_SDC = $(SLICE_SDC)
