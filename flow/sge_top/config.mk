# sge_top layout settings

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = sge_top
export DESIGN_NICKNAME = sge_top
export PLATFORM        = asap7

# Design inputs
export SDC_FILE      = $(PROJECT_ROOT)/constraints/sge_top.sdc

# Slice abstract
SLICE_ABSTRACT_DIR ?= $(PROJECT_ROOT)/build/slice/abstract
export SLICE_LEF   ?= $(SLICE_ABSTRACT_DIR)/sge_slice.lef
export SLICE_LIB   ?= $(SLICE_ABSTRACT_DIR)/sge_slice_slow.lib
export ADDITIONAL_LEFS += $(SLICE_LEF)
export ADDITIONAL_LIBS += $(SLICE_LIB)
export ADDITIONAL_GDS  += $(PROJECT_ROOT)/build/slice/final.gds
# The slice's memories are our own models with an empty layout
export GDS_ALLOW_EMPTY  = fake.*

# Corner and cells
export CORNER        = WC
export ASAP7_USE_VT  = RVT LVT
# One tap master at both levels, so that the top's well check knows the slices' taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

# Die and core
# Two rows of four slices face a horizontal spine, with plain channels of
# CHANNEL between slices and at the die edge. The spine's least height comes
# from its densest cut, inside either end column: nine request buses of 92
# wires, eight gather buses of 66 and six gradient buses of 35, about 1,600
# with control. Only M4 (20.8 tracks/um) and M6 (15.6 tracks/um) run long
# horizontal wires there, 36.5 tracks/um together, and we plan on half of
# them: 1600 / 18.25 is 87.7 um, so at least 90 um. Beyond that the spine takes
# whatever height brings the die to 1.6:1.
export CHANNEL          ?= 4
export SPINE_MIN_HEIGHT ?= 90
export DIE_ASPECT       ?= 1.6
SLICE_SIZE   := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_LEF) 2>/dev/null)
SLICE_WIDTH  := $(word 1,$(SLICE_SIZE))
SLICE_HEIGHT := $(word 2,$(SLICE_SIZE))
# The core is snapped up to whole sites (0.054 um) and rows (0.27 um).
CORE_GEOMETRY := $(shell awk 'function up(v, g) { return g * int((v + g - 1e-6) / g) } BEGIN { \
  x = up($(CHANNEL), 0.054); y = up($(CHANNEL), 0.27); \
  w = up(4 * $(SLICE_WIDTH) + 3 * $(CHANNEL), 0.054); \
  spine = (w + 2 * x) / $(DIE_ASPECT) - 2 * y - 2 * $(SLICE_HEIGHT); \
  if (spine < $(SPINE_MIN_HEIGHT)) spine = $(SPINE_MIN_HEIGHT); \
  h = up(2 * $(SLICE_HEIGHT) + spine, 0.27); \
  printf "%.3f %.3f %.3f %.3f %.3f %.3f %.3f", x, 0.54, x + w, 2 * y + h - 0.54, 2 * x + w, 2 * y + h, y }')
export CORE_AREA = $(wordlist 1,4,$(CORE_GEOMETRY))
export DIE_AREA  = 0 0 $(wordlist 5,6,$(CORE_GEOMETRY))
# The core reaches to within two rows of the north and south edges, so that
# the channels there hold the buffers and hold delays of the slices' scan
# ports, which lie on each slice's far edge. The slices keep CHANNEL from the
# die edge.
export SLICE_EDGE_Y = $(word 7,$(CORE_GEOMETRY))

# Floorplan
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/slices.tcl
export MACRO_PLACE_HALO    = 2 2
# Rows stay in the 4 um channels between slices, whose only pins are the
# scan ports at the die edge.
export MACRO_ROWS_HALO_X   = 0.4
export MACRO_ROWS_HALO_Y   = 2
export IO_CONSTRAINTS      = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_swap.tcl
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5 M7

# Routing layers
# M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY         ?= 0.40
export GPL_TIMING_DRIVEN     ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/port_buffers.tcl
export DONT_BUFFER_PORTS     = 1
export PRE_RESIZE_TCL        = $(TOP_FLOW_DIR)/port_buffers_release.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT       = 100
export SKIP_REPORT_METRICS   ?= 1

# Corners
# Repair sees the slow and the fast corner together, each with the slice's
# view of that corner. Hold is repaired 10 ps past zero: flat timing reads a
# slice's inner hold a few ps worse than its view does.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_ABSTRACT_DIR)/sge_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_ABSTRACT_DIR)/sge_slice_fast.lib
export HOLD_SLACK_MARGIN = 10

# Clock tree
# Port budgets count from the built tree, so the constraints are read again
# after it and timing is repaired there instead of in the stock step.
export TOP_SDC = $(PROJECT_ROOT)/constraints/sge_top.sdc
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Routing
# The router's last markers and hold on extracted wires are mended on the
# routed database before fill, trunk nets that left M6 and M7 are routed
# again, LVT cells that timing does not need go to their RVT twins, and clock
# pins are read against the clock-path transition limit.
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/tools/routed_eco.tcl
export ROUTED_ECO_STEPS = $(TOP_FLOW_DIR)/trunk_reroute.tcl $(PROJECT_ROOT)/flow/sge_slice/leakage_recovery.tcl \
  $(PROJECT_ROOT)/flow/sge_slice/clock_transition.tcl
export LEVEL_SDC = $(TOP_SDC)
export LEAKAGE_BOUNDARY_BLOCKS = sge_slice
export CLOCK_LAYERS_CHECK = $(PROJECT_ROOT)/scripts/check_clock_layers.py
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/clock_layers.tcl

# Supply mesh resistance
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/mesh_rc.tcl
