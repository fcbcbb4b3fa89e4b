# Synthesis and layout of one level, included by the project Makefile

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
FLOW_THREADS ?= 4
SYNTH_DIR    ?= build/synth
SYNTH_TOOL   ?= gatesyn
LAYOUT_TOOL  ?= /usr/local/bin/laypnr
VIEW_TOOL    ?= openroad
PYTHON       ?= python3

# Level-neutral layout scripts (DEF export, picture, abstract)
LAYOUT_SCRIPTS ?= flow/sge_slice

# The platform overwrites DONT_USE_CELLS, so ours goes on the command line.
# DFFHQx4 has no scan twin, and a chain of FAx1 carries with the buffers that
# layout puts between them missed the owner's product stage by 70 ps.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1*

# A failed step leaves no target that a later call would take as made
.DELETE_ON_ERROR:

# Pin every tool to FLOW_THREADS cores
PIN_CPUS = taskset -c 0-$(shell expr $(FLOW_THREADS) - 1)

define level_flow
$(1)_NETLIST = $(SYNTH_DIR)/$$($(1)_TOP).v
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$$($(1)_TOP)/base

# Synthesis
# Without the run record a failed SDC command is only a warning, so the record
# is what makes it fail the run.
.PHONY: $(1)-synth
$(1)-synth: $$($(1)_NETLIST)

$$($(1)_NETLIST): $$($(1)_RTL) $$(foreach dir,$$($(1)_LIBDIRS),$$(wildcard $$(dir)/*.sv)) $$($(1)_SDC) constraints/grade.tcl tools/synth.tcl $$($(1)_LIBS)
	mkdir -p $(SYNTH_DIR)/$(1)
	rm -f $(SYNTH_DIR)/$(1)/run.json
	$(PIN_CPUS) $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/$(1)/run.json tools/synth.tcl -top $$($(1)_TOP) -netlist $$@ -sdc $$($(1)_SDC) \
	  -threads $(FLOW_THREADS) -reports $(SYNTH_DIR)/$(1) $$(foreach dir,$$($(1)_LIBDIRS),-libdir $$(dir)) \
	  $$(foreach box,$$($(1)_BLACKBOXES),-blackbox $$(box)) $$(foreach lib,$$($(1)_LIBS),-lib $$(lib)) \
	  $$($(1)_RTL) > $(SYNTH_DIR)/$(1)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/$(1)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SYNTH_DIR)/$(1)/synth.log

# Hand the netlist to the flow as its synthesis result. The flow is told that
# these files are old (-o), so a new netlist, SDC or layout setting removes the
# stages after it. Changed hook scripts restart their own stage.
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_NETLIST) $$($(1)_CONFIG)
	mkdir -p $$(@D)
	rm -f $$(@D)/1_synth.* $$(@D)/2_* $$(@D)/3_*
	cp $$< $$@
$$($(1)_RESULTS)/1_2_yosys.sdc: $$($(1)_SDC) constraints/grade.tcl
	mkdir -p $$(@D)
	rm -f $$(@D)/1_synth.* $$(@D)/2_* $$(@D)/3_*
	cp $$< $$@

$(1)_ORFS = $(PIN_CPUS) $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# The flow does not follow the hook scripts of the tree and fill stages, so a
# changed hook removes its stage's databases and the flow makes them again.
$$($(1)_WORK)/cts.hooks: $$($(1)_CTS_HOOKS)
	mkdir -p $$(@D)
	rm -f $$($(1)_RESULTS)/4_*
	touch $$@
$$($(1)_WORK)/fill.hooks: $$($(1)_FILL_HOOKS)
	mkdir -p $$(@D)
	rm -f $$($(1)_RESULTS)/5_3_* $$($(1)_RESULTS)/5_route.* $$($(1)_RESULTS)/6_*
	touch $$@
$(1)_STAGE_INPUTS = $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc \
  $$($(1)_WORK)/cts.hooks $$($(1)_WORK)/fill.hooks

# Layout, one database per stage; make restarts from the stage that changed
.PHONY: $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-finish
$(1)-floorplan: $$($(1)_STAGE_INPUTS)
	$$($(1)_ORFS) floorplan
$(1)-place: $$($(1)_STAGE_INPUTS)
	$$($(1)_ORFS) place
$(1)-cts: $$($(1)_STAGE_INPUTS)
	$$($(1)_ORFS) cts
$(1)-grt: $$($(1)_STAGE_INPUTS)
	$$($(1)_ORFS) grt
$(1)-route: $$($(1)_STAGE_INPUTS)
	$$($(1)_ORFS) route

# Final report, DEF and merged GDS
$(1)-finish: $$($(1)_STAGE_INPUTS)
	$$($(1)_ORFS) finish

# Final DEF and GDS at the paths that sign-off names, and their picture
.PHONY: $(1)-final
$(1)-final: $(1)-finish
	cp -u $$($(1)_RESULTS)/6_final.def $$($(1)_WORK)/final.def
	cp -u $$($(1)_RESULTS)/6_final.gds $$($(1)_WORK)/final.gds
	QT_QPA_PLATFORM=offscreen DEF_IN=$$($(1)_WORK)/final.def IMAGE_OUT=$$($(1)_WORK)/final.png \
	  IMAGE_LEFS="$$($(1)_IMAGE_LEFS)" IMAGE_RESOLUTION=$$($(1)_IMAGE_RESOLUTION) $(PIN_CPUS) $(VIEW_TOOL) -exit -no_init -threads $(FLOW_THREADS) $(LAYOUT_SCRIPTS)/image.tcl > $$($(1)_WORK)/final_image.log 2>&1 \
	  || { tail -5 $$($(1)_WORK)/final_image.log; exit 1; }
	ls -l $$($(1)_WORK)/final.def $$($(1)_WORK)/final.gds $$($(1)_WORK)/final.png

# Routed timing at both corners, end of life and fresh, on extracted wires
.PHONY: $(1)-timing $(1)-clock-report $(1)-clock-layers
$(1)-timing: $$($(1)_RESULTS)/6_final.odb
	for pair in slow:WC fast:BC; do \
	  corner=$$$${pair%%:*}; \
	  libs="$$$$($$(subst $(PIN_CPUS) ,,$$($(1)_ORFS)) print-$$$${pair##*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z_]*: //p')"; \
	  macros="$$$$($$(subst $(PIN_CPUS) ,,$$($(1)_ORFS)) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')"; \
	  for grade in eol fresh; do \
	    LIB_FILES="$$$$libs $$$$macros" DESIGN_DB=$$< SDC_IN=$$($(1)_SDC) LAYER_RC=$$(dir $$($(1)_CONFIG))layer_rc.tcl \
	    RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    SGE_GRADE=$$$$grade SIGNOFF_MODE=func VIEW_CORNER=$$$$corner $(PIN_CPUS) $(LAYOUT_TOOL) -exit \
	    -threads $(FLOW_THREADS) $(LAYOUT_SCRIPTS)/report_routed.tcl > $$($(1)_WORK)/routed_$$$${corner}_$$$$grade.rpt 2>&1 || exit 1; \
	    echo "$$$$corner $$$$grade"; grep -E "^(wns|tns|worst slack|Design area)" $$($(1)_WORK)/routed_$$$${corner}_$$$$grade.rpt; \
	  done; \
	done

# Clock latency, skew and port registers at both corners, end of life
$(1)-clock-report: $$($(1)_RESULTS)/6_final.odb
	for pair in slow:WC fast:BC; do \
	  corner=$$$${pair%%:*}; \
	  libs="$$$$($$(subst $(PIN_CPUS) ,,$$($(1)_ORFS)) print-$$$${pair##*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z_]*: //p')"; \
	  macros="$$$$($$(subst $(PIN_CPUS) ,,$$($(1)_ORFS)) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')"; \
	  LIB_FILES="$$$$libs $$$$macros" DESIGN_DB=$$< SDC_IN=$$($(1)_SDC) LAYER_RC=$$(dir $$($(1)_CONFIG))layer_rc.tcl \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  VIEW_CORNER=$$$$corner $(PIN_CPUS) $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) \
	  $(LAYOUT_SCRIPTS)/report_clock.tcl > $$($(1)_WORK)/clock_$$$$corner.rpt 2>&1 || exit 1; \
	  grep -E "^(==|insertion|registers|gated|ungated|port registers)" $$($(1)_WORK)/clock_$$$$corner.rpt; \
	done

# Clock nets above the last buffer level stay on the trunk layers
.PHONY: $(1)-clock-layers-selftest
$(1)-clock-layers: $$($(1)_WORK)/final.def
	status=0; for clock in $$($(1)_CLOCKS); do \
	  $(PYTHON) scripts/check_clock_layers.py --def $$< --layers $$($(1)_CLOCK_LAYERS) --clock $$$$clock || status=1; \
	done; exit $$$$status

# Bad input: the same layout with every M5 wire moved to M3
$(1)-clock-layers-selftest: $$($(1)_WORK)/final.def
	sed -E 's/^( *(\+ ROUTED|NEW)) M5( |$$$$)/\1 M3\3/' $$< > $$($(1)_WORK)/clock_layers_bad.def
	@if $(PYTHON) scripts/check_clock_layers.py --def $$($(1)_WORK)/clock_layers_bad.def --layers $$($(1)_CLOCK_LAYERS) \
	  > $$($(1)_WORK)/clock_layers_bad.log; then \
	  echo "FAIL clock layer self-test: a trunk moved to M3 passed"; exit 1; fi
	@grep "FAIL" $$($(1)_WORK)/clock_layers_bad.log | head -5
	@echo "PASS clock layer self-test: the trunk moved to M3 fails"

# Placed timing at end of life and fresh, area and threshold mix
.PHONY: $(1)-report
$(1)-report: $$($(1)_RESULTS)/3_place.odb
	libs="$$$$($$(subst $(PIN_CPUS) ,,$$($(1)_ORFS)) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')"; \
	for grade in eol fresh; do \
	  LIB_FILES="$$$$libs" DESIGN_DB=$$< SDC_IN=$$($(1)_SDC) LAYER_RC=$$(dir $$($(1)_CONFIG))layer_rc.tcl \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SGE_GRADE=$$$$grade $(PIN_CPUS) $(LAYOUT_TOOL) -exit \
	  -threads $(FLOW_THREADS) $(LAYOUT_SCRIPTS)/report_place.tcl > $$($(1)_WORK)/place_$$$$grade.rpt 2>&1 || exit 1; \
	  grep -E "^(wns|tns|worst slack|Design area|cells )" $$($(1)_WORK)/place_$$$$grade.rpt; \
	done

# Placed design as DEF, for sign-off and pictures
.PHONY: $(1)-def $(1)-image $(1)-abstract $(1)-check $(1)-early
$(1)-def: $$($(1)_WORK)/placed.def
$$($(1)_WORK)/placed.def: $$($(1)_RESULTS)/3_place.odb
	DESIGN_DB=$$< DEF_OUT=$$@ $(PIN_CPUS) $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) $(LAYOUT_SCRIPTS)/write_def.tcl

$(1)-image: $$($(1)_WORK)/placed.png
$$($(1)_WORK)/placed.png: $$($(1)_WORK)/placed.def
	QT_QPA_PLATFORM=offscreen DEF_IN=$$< IMAGE_OUT=$$@ $(VIEW_TOOL) -exit -no_init -threads $(FLOW_THREADS) $(LAYOUT_SCRIPTS)/image.tcl

# Abstract of the routed level: LEF and one Liberty view per corner, each
# corner in a session of its own
$(1)-abstract: $$($(1)_RESULTS)/6_final.odb
	mkdir -p $$($(1)_WORK)/abstract
	macros="$$$$($$(subst $(PIN_CPUS) ,,$$($(1)_ORFS)) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')"; \
	for pair in slow:WC typical:TC fast:BC; do \
	  corner=$$$${pair%%:*}; \
	  libs="$$$$($$(subst $(PIN_CPUS) ,,$$($(1)_ORFS)) print-$$$${pair##*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z_]*: //p')"; \
	  LIB_FILES="$$$$libs $$$$macros" DESIGN_DB=$$< SDC_IN=$$($(1)_SDC) VIEW_CORNER=$$$$corner \
	  ABSTRACT_DIR=$$($(1)_WORK)/abstract LAYER_RC=$$(dir $$($(1)_CONFIG))layer_rc.tcl \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLICE_VIEWS=1 LEVEL_TOP=$$($(1)_TOP) \
	  $(PIN_CPUS) $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) $(LAYOUT_SCRIPTS)/abstract.tcl \
	  > $$($(1)_WORK)/abstract/$$$$corner.log 2>&1 || { tail -20 $$($(1)_WORK)/abstract/$$$$corner.log; exit 1; }; \
	done
	ls -l $$($(1)_WORK)/abstract

# Floorplan and scan targets
$(1)-check: $$($(1)_WORK)/placed.def
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< --config $$($(1)_CONFIG)

# Constraints and taps before routing
$(1)-early: $$($(1)_WORK)/placed.def
	$(PIN_CPUS) signoff run signoff/$$($(1)_TOP).toml --early $$< --out $$($(1)_WORK)/early

.PHONY: $(1)-clean-layout
$(1)-clean-layout:
	rm -rf $$($(1)_WORK)/results $$($(1)_WORK)/logs $$($(1)_WORK)/reports $$($(1)_WORK)/objects $$($(1)_WORK)/placed.*
endef

# Slice
slice_TOP    = sge_slice
slice_RTL    = rtl/sge_pkg.sv $(filter-out rtl/sge_pkg.sv,$(wildcard rtl/*_pkg.sv)) rtl/sge_slice.sv
slice_LIBDIRS = rtl
slice_SDC    = constraints/sge_slice.sdc
slice_CONFIG = flow/sge_slice/config.mk
slice_WORK   = build/slice
slice_CTS_HOOKS    = flow/sge_slice/cts_pre.tcl flow/sge_slice/cts_post.tcl
slice_FILL_HOOKS   = tools/routed_eco.tcl flow/sge_slice/leakage_recovery.tcl flow/sge_slice/clock_transition.tcl
slice_IMAGE_RESOLUTION = 0.1
slice_CLOCK_LAYERS = M5 M6
slice_CLOCKS       = clk

$(eval $(call level_flow,slice))

# Top, with the eight slices as hardened blocks timed by their slow view
top_TOP        = sge_top
top_RTL        = rtl/sge_pkg.sv $(filter-out rtl/sge_pkg.sv,$(wildcard rtl/*_pkg.sv)) rtl/sge_top.sv
top_LIBDIRS    = rtl
top_SDC        = constraints/sge_top.sdc
top_CONFIG     = flow/sge_top/config.mk
top_WORK       = build/topflow
top_BLACKBOXES = sge_slice
top_LIBS       = build/slice/abstract/sge_slice_slow.lib
top_CTS_HOOKS  = flow/sge_top/cts_post.tcl flow/sge_top/scan_reorder.tcl flow/sge_top/clock_layers.tcl
top_IMAGE_LEFS = build/slice/abstract/sge_slice.lef
top_IMAGE_RESOLUTION = 0.3
top_CLOCK_LAYERS = M6 M7
top_CLOCKS       = clk ring_clk
top_FILL_HOOKS = tools/routed_eco.tcl flow/sge_top/trunk_reroute.tcl scripts/check_clock_layers.py flow/sge_slice/leakage_recovery.tcl \
  flow/sge_slice/clock_transition.tcl

$(eval $(call level_flow,top))

# The top is synthesized and laid out against the routed slice's views
$(top_LIBS) build/slice/abstract/sge_slice.lef:
	$(MAKE) --no-print-directory slice-final slice-abstract

# Sign-off's supply feed points, read from the routed top's M9 straps under
# each bump pad
build/topflow/power_sources.toml: build/topflow/final.def flow/sge_top/power_sources.tcl flow/sge_top/geometry.tcl
	POWER_DEF=$< POWER_LEFS="$(top_IMAGE_LEFS)" POWER_SOURCES=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(PIN_CPUS) $(LAYOUT_TOOL) -exit -threads 1 flow/sge_top/power_sources.tcl > build/topflow/power_sources.log 2>&1 \
	  || { tail -5 build/topflow/power_sources.log; rm -f $@; exit 1; }
