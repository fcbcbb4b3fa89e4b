# Hand-off views of both levels from their routed databases, included after flow.mk

VIEWS_DIR     ?= build/views
VIEWS_CORNERS  = slow:WC typical:TC fast:BC
VIEWS_MODES    = func shift
LAYOUT_TOOL   ?= /usr/local/bin/laypnr
PYTHON        ?= python3

# Timer settings of the views and their read-back, which take the inputs of a
# gate one at a time as the sign-off's timer does
VIEWS_TIMER = tools/flat_timer.tcl

# Libraries of one kit corner (WC, TC or BC) as the level's flow lists them
views_cells = $(subst $(PIN_CPUS) ,,$($(1)_ORFS)) print-$(2)_NLDM_LIB_FILES | sed -n 's/^[A-Z_]*: //p'

# Macro views of one corner, for the shell variable corner. The slice's
# memories have a typical view only, and the top reads the slice's views of
# the same corner.
slice_VIEWS_MACROS = $(subst $(PIN_CPUS) ,,$(slice_ORFS)) print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p'
top_VIEWS_MACROS   = echo $(VIEWS_DIR)/slice/sge_slice_$$corner.lib
slice_VIEWS_MACRO_FILES =
top_VIEWS_MACRO_FILES   = $(foreach pair,$(VIEWS_CORNERS),$(VIEWS_DIR)/slice/sge_slice_$(firstword $(subst :, ,$(pair))).lib)

# Constraints of the Liberty views, without driving cells, which the timing
# model would count into every arc. The slice's SDC leaves them out itself
# under SLICE_VIEWS; the top's gets a copy without them.
slice_VIEWS_SDC = $(slice_SDC)
top_VIEWS_SDC   = $(VIEWS_DIR)/top/logs/sge_top_abstract.sdc

$(top_VIEWS_SDC): $(top_SDC)
	mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@
	@if grep -q set_driving_cell $@ || cmp -s $< $@; then \
	  echo "FAIL views: the driving cells of $< were not taken out"; rm -f $@; exit 1; fi

define level_views
$(1)_VIEWS      = $(VIEWS_DIR)/$(1)
$(1)_VIEWS_BASE = $$($(1)_VIEWS)/$$($(1)_TOP)
$(1)_VIEWS_LOGS = $$($(1)_VIEWS)/logs
$(1)_VIEWS_ABSTRACT = $$($(1)_VIEWS_BASE).lef \
  $$(foreach pair,$(VIEWS_CORNERS),$$($(1)_VIEWS_BASE)_$$(firstword $$(subst :, ,$$(pair))).lib) \
  $$(foreach pair,$(VIEWS_CORNERS),$$($(1)_VIEWS_BASE)_$$(firstword $$(subst :, ,$$(pair))).spef)
$(1)_VIEWS_NETLISTS = $$($(1)_VIEWS_BASE).v $$($(1)_VIEWS_BASE)_pg.v
$(1)_VIEWS_SDCS = $$(foreach mode,$(VIEWS_MODES),$$($(1)_VIEWS_BASE)_$$(mode).sdc)
$(1)_VIEWS_FILES = $$($(1)_VIEWS_BASE).gds $$($(1)_VIEWS_BASE).odb $$($(1)_VIEWS_BASE).def \
  $$($(1)_VIEWS_ABSTRACT) $$($(1)_VIEWS_NETLISTS) $$($(1)_VIEWS_SDCS)

# Routed layout, made only where it is missing, so that existing layouts stay
$$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.gds &:
	$$(MAKE) --no-print-directory $(1)-final

.PHONY: views-$(1)
views-$(1): $$($(1)_VIEWS_FILES)
	ls -l $$($(1)_VIEWS_FILES)

# Layout and database
$$($(1)_VIEWS_BASE).gds: $$($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_VIEWS_BASE).odb: $$($(1)_RESULTS)/6_final.odb
	mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_VIEWS_BASE).def: $$($(1)_RESULTS)/6_final.def
	mkdir -p $$(@D)
	cp $$< $$@

# LEF, Liberty and SPEF, one session a corner
# The abstract script extracts beside the database it reads, so it reads the
# copy here and its SPEF lands among the views.
$$($(1)_VIEWS_ABSTRACT) &: $$($(1)_VIEWS_BASE).odb $$($(1)_VIEWS_SDC) constraints/grade.tcl \
  $(LAYOUT_SCRIPTS)/abstract.tcl $(VIEWS_TIMER) $$(dir $$($(1)_CONFIG))layer_rc.tcl $$($(1)_VIEWS_MACRO_FILES)
	mkdir -p $$($(1)_VIEWS_LOGS)
	for pair in $(VIEWS_CORNERS); do \
	  corner=$$$${pair%%:*}; \
	  libs="$$$$($$(call views_cells,$(1),$$$${pair##*:})) $$$$($$($(1)_VIEWS_MACROS))"; \
	  LIB_FILES="$$$$libs" DESIGN_DB=$$($(1)_VIEWS_BASE).odb SDC_IN=$$($(1)_VIEWS_SDC) VIEW_CORNER=$$$$corner \
	  ABSTRACT_DIR=$$($(1)_VIEWS) LAYER_RC=$$(dir $$($(1)_CONFIG))layer_rc.tcl \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLICE_VIEWS=1 LEVEL_TOP=$$($(1)_TOP) TIMER_SETTINGS=$(VIEWS_TIMER) \
	  $(PIN_CPUS) $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) $(LAYOUT_SCRIPTS)/abstract.tcl \
	  > $$($(1)_VIEWS_LOGS)/abstract_$$$$corner.log 2>&1 || { tail -20 $$($(1)_VIEWS_LOGS)/abstract_$$$$corner.log; exit 1; }; \
	done

# Netlists, with and without supply pins
$$($(1)_VIEWS_NETLISTS) &: $$($(1)_VIEWS_BASE).odb scripts/views_netlist.tcl
	mkdir -p $$($(1)_VIEWS_LOGS)
	DESIGN_DB=$$< NETLIST_OUT=$$($(1)_VIEWS_BASE).v POWER_NETLIST_OUT=$$($(1)_VIEWS_BASE)_pg.v \
	  $(PIN_CPUS) $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) scripts/views_netlist.tcl \
	  > $$($(1)_VIEWS_LOGS)/netlist.log 2>&1 || { tail -20 $$($(1)_VIEWS_LOGS)/netlist.log; exit 1; }

# Constraints of each mode, read with the tree built and the routed wires of
# the slow corner, at which the port budgets pick their reference registers
$$($(1)_VIEWS_SDCS): $$($(1)_VIEWS_BASE)_%.sdc: $$($(1)_VIEWS_BASE).odb $$($(1)_VIEWS_BASE)_slow.spef \
  $$($(1)_SDC) constraints/grade.tcl scripts/views_sdc.tcl $$($(1)_VIEWS_MACRO_FILES)
	mkdir -p $$($(1)_VIEWS_LOGS)
	corner=slow; \
	libs="$$$$($$(call views_cells,$(1),WC)) $$$$($$($(1)_VIEWS_MACROS))"; \
	LIB_FILES="$$$$libs" DESIGN_DB=$$< SPEF_IN=$$($(1)_VIEWS_BASE)_slow.spef SDC_IN=$$($(1)_SDC) SDC_OUT=$$@ \
	  SIGNOFF_MODE=$$* $(PIN_CPUS) $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) scripts/views_sdc.tcl \
	  > $$($(1)_VIEWS_LOGS)/sdc_$$*.log 2>&1 || { tail -20 $$($(1)_VIEWS_LOGS)/sdc_$$*.log; exit 1; }
endef

$(eval $(call level_views,slice))
$(eval $(call level_views,top))

.PHONY: views
views: views-slice views-top

# Read-back of the top's slow Liberty view against the routed top
# The routed top is timed nominal, on the slow view's own parasitics and
# constraints, and each arc must match within 1% or 0.5 ps.
VIEWS_CHECK = $(VIEWS_DIR)/check
VIEWS_CHECK_LIB = $(top_VIEWS_BASE)_slow.lib
VIEWS_CHECK_ROUTED = $(VIEWS_CHECK)/sge_top_slow_routed.rpt

$(VIEWS_CHECK_ROUTED): $(top_VIEWS_BASE).odb $(top_VIEWS_BASE)_slow.spef $(top_VIEWS_SDC) constraints/grade.tcl \
  scripts/liberty_readback.tcl $(VIEWS_TIMER) $(VIEWS_DIR)/slice/sge_slice_slow.lib
	mkdir -p $(@D)
	libs="$$($(call views_cells,top,WC)) $(VIEWS_DIR)/slice/sge_slice_slow.lib"; \
	LIB_FILES="$$libs" DESIGN_DB=$(top_VIEWS_BASE).odb SPEF_IN=$(top_VIEWS_BASE)_slow.spef SDC_IN=$(top_VIEWS_SDC) \
	  TIMER_SETTINGS=$(VIEWS_TIMER) REPORT_OUT=$@ $(PIN_CPUS) $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) scripts/liberty_readback.tcl \
	  > $(VIEWS_CHECK)/readback.log 2>&1 || { tail -20 $(VIEWS_CHECK)/readback.log; rm -f $@; exit 1; }

.PHONY: views-check views-check-selftest
views-check: $(VIEWS_CHECK_LIB) $(VIEWS_CHECK_ROUTED) scripts/check_liberty_readback.py
	$(PYTHON) scripts/check_liberty_readback.py --liberty $(VIEWS_CHECK_LIB) --routed $(VIEWS_CHECK_ROUTED)

# Bad inputs, each a copy of the slow view: router_rx_tvalid's setup for a
# rising input 10 ps later, router_rx_tvalid without its hold arcs,
# router_tx_tvalid without any arc, and a line that is no Liberty. Each must
# fail with its own message, which the real view must not give.
VIEWS_BAD = $(VIEWS_CHECK)/selftest

# awk program that drops the timing groups of pin port whose type is type
# ("all" drops every one); the view's writer indents pins by four spaces and
# their timing groups by six
VIEWS_DROP_TIMING = ' \
  index($$0, "pin(\"" port "\")") { inside = 1; print; next } \
  inside && /^    }/ { inside = 0 } \
  inside && /^      timing\(\) {/ { held = $$0 ORS; holding = 1; next } \
  holding { held = held $$0 ORS; if (type == "all" || index($$0, "timing_type : " type ";")) drop = 1; \
    if ($$0 ~ /^      }/) { if (!drop) printf "%s", held; holding = 0; drop = 0 }; next } \
  { print }'

views-check-selftest: $(VIEWS_CHECK_LIB) $(VIEWS_CHECK_ROUTED) scripts/check_liberty_readback.py
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	awk -v port=router_rx_tvalid ' \
	  index($$0, "pin(\"" port "\")") { inside = 1 } \
	  inside && /timing_type : setup_rising;/ { setup = 1 } \
	  setup && !moved && /values\("/ { \
	    start = index($$0, "values(\"") + 8; rest = substr($$0, start); value = substr(rest, 1, index(rest, ",") - 1); \
	    $$0 = substr($$0, 1, start - 1) (value + 10) substr(rest, length(value) + 1); moved = 1 } \
	  { print }' $(VIEWS_CHECK_LIB) > $(VIEWS_BAD)/moved_setup.lib
	awk -v port=router_rx_tvalid -v type=hold_rising $(VIEWS_DROP_TIMING) $(VIEWS_CHECK_LIB) > $(VIEWS_BAD)/no_hold.lib
	awk -v port=router_tx_tvalid -v type=all $(VIEWS_DROP_TIMING) $(VIEWS_CHECK_LIB) > $(VIEWS_BAD)/bare_output.lib
	sed '0,/^  cell (/s//  this line is no Liberty\n&/' $(VIEWS_CHECK_LIB) > $(VIEWS_BAD)/unparsed.lib
	$(PYTHON) scripts/check_liberty_readback.py --liberty $(VIEWS_CHECK_LIB) --routed $(VIEWS_CHECK_ROUTED) \
	  > $(VIEWS_BAD)/real.log 2>&1 || true
	@for case in "moved_setup:FAIL setup router_rx_tvalid clk rise: view" \
	  "no_hold:FAIL hold router_rx_tvalid clk rising rise: the routed level has a path, the view no arc" \
	  "bare_output:FAIL router_tx_tvalid: no arc of the view compared" \
	  "unparsed:this line is no Liberty"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if cmp -s $(VIEWS_CHECK_LIB) $(VIEWS_BAD)/$$name.lib; then \
	    echo "FAIL liberty read-back self-test: $$name is the view unchanged"; exit 1; fi; \
	  if grep -qF "$$message" $(VIEWS_BAD)/real.log; then \
	    echo "FAIL liberty read-back self-test: the real view already gives '$$message'"; exit 1; fi; \
	  if $(PYTHON) scripts/check_liberty_readback.py --liberty $(VIEWS_BAD)/$$name.lib --routed $(VIEWS_CHECK_ROUTED) \
	    > $(VIEWS_BAD)/$$name.log 2>&1; then \
	    echo "FAIL liberty read-back self-test: $$name passed"; exit 1; fi; \
	  grep -HF "$$message" $(VIEWS_BAD)/$$name.log \
	    || { echo "FAIL liberty read-back self-test: $$name failed for another reason"; tail -3 $(VIEWS_BAD)/$$name.log; exit 1; }; \
	done
	@echo "PASS liberty read-back self-test: a setup arc 10 ps late, a missing hold arc, an output without arcs and a line that is no Liberty fail"
