# Routed-level gate at the slow and the fast corner, included after flow.mk

ROUTED_DIR     ?= build/routedcheck
ROUTED_THREADS ?= 2
ROUTED_CPUS    ?= 0-$(shell expr $(ROUTED_THREADS) - 1)
ROUTED_PIN      = taskset -c $(ROUTED_CPUS)
ROUTED_TIMEOUT ?= 1800
LAYOUT_TOOL    ?= /usr/local/bin/laypnr
PYTHON         ?= python3

# $(call routed_session,LEVEL,CORNER,LIB VARIABLE,DATABASE,SDC,DRC REPORTS,FOLDER,LOG)
# Leaves the session's exit code in the shell variable code. A session that
# hangs is stopped, and its log then has no summary, which the gate fails.
define routed_session
	libs="$$($(subst $(PIN_CPUS) ,,$($(1)_ORFS)) print-$(3) | sed -n 's/^[A-Z_]*: //p')"; \
	LIB_FILES="$$libs" DESIGN_DB=$(4) SDC_IN=$(5) DRC_REPORT="$(6)" CHECK_DIR=$(7) VIEW_CORNER=$(2) \
	  SIGNOFF_MODE=func SGE_GRADE=eol LAYER_RC=$(dir $($(1)_CONFIG))layer_rc.tcl \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  timeout $(ROUTED_TIMEOUT) $(ROUTED_PIN) $(LAYOUT_TOOL) -exit -threads $(ROUTED_THREADS) $(LAYOUT_SCRIPTS)/check_routed.tcl > $(8) 2>&1; \
	code=$$?
endef

define routed_level
$(1)_ROUTED_DB  ?= $$($(1)_RESULTS)/6_final.odb
$(1)_ROUTE_DRC  ?= $$($(1)_WORK)/reports/asap7/$$($(1)_TOP)/base/5_route_drc.rpt

.PHONY: $(1)-routed-check
$(1)-routed-check: $$($(1)_ROUTED_DB)
	mkdir -p $(ROUTED_DIR)/$(1)
	@status=0; \
	for corner in slow fast; do \
	  if [ $$$$corner = slow ]; then variable=SLOW_LIB_FILES; else variable=FAST_LIB_FILES; fi; \
	  $$(call routed_session,$(1),$$$$corner,$$$$variable,$$<,$$($(1)_SDC),$$($(1)_ROUTE_DRC),$(ROUTED_DIR)/$(1),$(ROUTED_DIR)/$(1)/$$$$corner.log); \
	  echo "== $(1) $$$$corner"; \
	  $(PYTHON) scripts/check_routed_gate.py --level $$($(1)_TOP) --pending signoff/pending \
	    --exit-code $$$$code $(ROUTED_DIR)/$(1)/$$$$corner.log || status=1; \
	done; \
	exit $$$$status
endef

$(eval $(call routed_level,slice))
$(eval $(call routed_level,top))

# Bad inputs, on the routed slice
# The first session reads a copy of the database with one fault of each kind
# and a marker report with one short, beside a report that does not exist.
# The second reads the real database with a copy of the SDC that has a 300 ps
# period, 500 ps of hold uncertainty, an output without its delay and a port
# that does not exist.
ROUTED_BAD = $(ROUTED_DIR)/selftest

.PHONY: routed-check-selftest
routed-check-selftest: $(slice_RESULTS)/6_final.odb
	rm -rf $(ROUTED_BAD)
	mkdir -p $(ROUTED_BAD)
	DESIGN_DB=$< DESIGN_OUT=$(ROUTED_BAD)/sge_slice.odb $(ROUTED_PIN) $(LAYOUT_TOOL) -exit -threads $(ROUTED_THREADS) \
	  scripts/spoil_routed.tcl > $(ROUTED_BAD)/spoil.log 2>&1 || { tail -20 $(ROUTED_BAD)/spoil.log; exit 1; }
	grep "^spoiled" $(ROUTED_BAD)/spoil.log
	printf 'violation type: Short\n\tsrcs: net:selftest_a net:selftest_b\n\tbbox = (1.0000, 1.0000) - (1.0200, 1.0200) on Layer M2\n' \
	  > $(ROUTED_BAD)/5_route_drc.rpt
	sed -e 's/^set slice_period 952$$/set slice_period 300/' \
	  -e 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 500 /' \
	  -e 's/^set slice_outputs \[all_outputs\]$$/set slice_outputs [lrange [all_outputs] 1 end]/' \
	  $(slice_SDC) > $(ROUTED_BAD)/sge_slice.sdc
	echo 'set_load 4 [get_ports no_such_port]' >> $(ROUTED_BAD)/sge_slice.sdc
	@if [ "$$(diff $(slice_SDC) $(ROUTED_BAD)/sge_slice.sdc | grep -c '^>')" != 4 ]; then \
	  echo "FAIL routed check self-test: the SDC edits did not all apply to $(slice_SDC)"; exit 1; fi
	@$(call routed_session,slice,slow,SLOW_LIB_FILES,$(ROUTED_BAD)/sge_slice.odb,$(slice_SDC),$(ROUTED_BAD)/5_route_drc.rpt $(ROUTED_BAD)/5_missing_drc.rpt,$(ROUTED_BAD),$(ROUTED_BAD)/layout.log); \
	echo $$code > $(ROUTED_BAD)/layout.code
	@$(call routed_session,slice,fast,FAST_LIB_FILES,$<,$(ROUTED_BAD)/sge_slice.sdc,$(slice_ROUTE_DRC),$(ROUTED_BAD),$(ROUTED_BAD)/sdc.log); \
	echo $$code > $(ROUTED_BAD)/sdc.code
	@grep -E "^check |^routed:" $(ROUTED_BAD)/layout.log $(ROUTED_BAD)/sdc.log
	@missed=0; \
	for item in layout:placement layout:macros layout:supply layout:supply_grid layout:unrouted_nets layout:drc_route layout:drc_missing layout:drc_final \
	  layout:extraction sdc:sdc_unmatched sdc:unconstrained_endpoints sdc:setup_wns sdc:hold_wns; do \
	  if ! grep -q "^check $${item#*:} .* FAIL$$" $(ROUTED_BAD)/$${item%%:*}.log; then \
	    echo "FAIL routed check self-test: $${item#*:} passed on the bad $${item%%:*} input"; missed=1; fi; \
	done; \
	while read -r word kind text; do \
	  if ! grep -qF "$$text" $(ROUTED_BAD)/layout.log; then \
	    echo "FAIL routed check self-test: the $$kind fault $$text is not named"; missed=1; fi; \
	done < <(grep "^spoiled " $(ROUTED_BAD)/spoil.log); \
	if [ "$$(grep -c "^spoiled " $(ROUTED_BAD)/spoil.log)" != 5 ]; then \
	  echo "FAIL routed check self-test: the bad database lacks some of its five faults"; missed=1; fi; \
	for input in layout sdc; do \
	  if [ "$$(cat $(ROUTED_BAD)/$$input.code)" = 0 ]; then \
	    echo "FAIL routed check self-test: the $$input session exited 0"; missed=1; fi; \
	done; \
	grep -v "^sge_slice_routed_" signoff/pending > $(ROUTED_BAD)/pending; \
	echo "sge_slice_routed_setup_wns  self-test entry" >> $(ROUTED_BAD)/pending; \
	$(PYTHON) scripts/check_routed_gate.py --level sge_slice --pending $(ROUTED_BAD)/pending \
	  --exit-code $$(cat $(ROUTED_BAD)/sdc.code) $(ROUTED_BAD)/sdc.log > $(ROUTED_BAD)/gate.log; gate=$$?; \
	if [ $$gate = 0 ] || ! grep -q "^check setup_wns .* listed$$" $(ROUTED_BAD)/gate.log \
	  || ! grep -q "^check hold_wns .* FAIL$$" $(ROUTED_BAD)/gate.log; then \
	  echo "FAIL routed check self-test: the gate did not list setup_wns alone"; missed=1; fi; \
	grep -v "^routed:" $(ROUTED_BAD)/sdc.log > $(ROUTED_BAD)/cut.log; \
	if $(PYTHON) scripts/check_routed_gate.py --level sge_slice --pending signoff/pending \
	  --exit-code 0 $(ROUTED_BAD)/cut.log > $(ROUTED_BAD)/cut_gate.log; then \
	  echo "FAIL routed check self-test: the gate passed a log without its summary"; missed=1; fi; \
	if [ $$missed = 0 ]; then echo "PASS routed check self-test: every fault of the bad inputs failed its check"; fi; \
	exit $$missed
