# Flat timing of sge_top with its eight routed slices, and clock insertion and skew over both levels

FLOW_HOME    ?= /opt/orfs/flow
LAYOUT_TOOL  ?= /usr/local/bin/laypnr
PYTHON       ?= python3
FLAT_DIR     ?= build/flat
FLAT_THREADS ?= 4
FLAT_CPUS    ?= 8-11
FLAT_PIN      = taskset -c $(FLAT_CPUS)

FLAT_SLICES  = u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
FLAT_SLICE_RESULTS = build/slice/results/asap7/sge_slice/base
FLAT_TOP_RESULTS   = build/topflow/results/asap7/sge_top/base

# The flat runs read the routed layouts of both levels, with the parasitics
# that the sign-off extracts from them (its parasitics check alone, into a
# folder of its own), so that a slice's inner paths read here as they do in
# the slice's own sign-off
FLAT_TOP_DB = $(FLAT_TOP_RESULTS)/6_final.odb
FLAT_SIGNOFF = $(FLAT_DIR)/signoff
FLAT_SLICE_SPEF_slow = $(FLAT_SIGNOFF)/sge_slice/parasitics/SS.spef
FLAT_SLICE_SPEF_fast = $(FLAT_SIGNOFF)/sge_slice/parasitics/FF.spef
FLAT_TOP_SPEF_slow   = $(FLAT_SIGNOFF)/sge_top/parasitics/SS.spef
FLAT_TOP_SPEF_fast   = $(FLAT_SIGNOFF)/sge_top/parasitics/FF.spef

# The timer takes inputs of a gate that carry one signal as switching
# together, which the sign-off's timer does not; the flat runs turn that off
FLAT_TIMER = tools/flat_timer.tcl

# Liberty of one corner, from the flow's own lists (expanded only in recipes)
FLAT_LIB_LIST = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/sge_slice/config.mk print-$(1) | sed -n 's/^[A-Z_]*: //p')
FLAT_MACRO_LIBS = $(call FLAT_LIB_LIST,ADDITIONAL_LIBS)
FLAT_LIBS_slow  = $(call FLAT_LIB_LIST,WC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast  = $(call FLAT_LIB_LIST,BC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBS)

FLAT_RUNS = slow_eol slow_fresh fast_eol fast_fresh
FLAT_LOGS = $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).log)

.PHONY: flat-timing flat-timing-selftest flat-parasitics-slice flat-parasitics-top

flat-parasitics-slice: $(FLAT_SLICE_SPEF_slow) $(FLAT_SLICE_SPEF_fast)
flat-parasitics-top: $(FLAT_TOP_SPEF_slow) $(FLAT_TOP_SPEF_fast)

# Every slice clocks 12 SRAM pins: the four single-port macros one each, the
# four register files two each
FLAT_MACRO_PINS = clk=96

flat-timing: $(FLAT_LOGS)
	$(PYTHON) scripts/flat_judge.py --macro-pins $(FLAT_MACRO_PINS) --clock $(FLAT_DIR)/slow_eol.log $(FLAT_LOGS)

# Sign-off parasitics of each level
$(FLAT_SLICE_SPEF_slow) $(FLAT_SLICE_SPEF_fast) &: build/slice/final.def signoff/sge_slice.toml signoff/sge_slice.limits.toml
	mkdir -p $(FLAT_SIGNOFF)
	$(FLAT_PIN) signoff run signoff/sge_slice.toml --only parasitics --out $(FLAT_SIGNOFF)/sge_slice -j $(FLAT_THREADS) \
	  > $(FLAT_SIGNOFF)/sge_slice.log 2>&1 || { tail -20 $(FLAT_SIGNOFF)/sge_slice.log; exit 1; }
	test -s $(FLAT_SLICE_SPEF_slow) && test -s $(FLAT_SLICE_SPEF_fast)

$(FLAT_TOP_SPEF_slow) $(FLAT_TOP_SPEF_fast) &: build/topflow/final.def build/slice/abstract/sge_slice.lef \
  signoff/sge_top.toml signoff/sge_top.limits.toml
	mkdir -p $(FLAT_SIGNOFF)
	$(FLAT_PIN) signoff run signoff/sge_top.toml --only parasitics --out $(FLAT_SIGNOFF)/sge_top -j $(FLAT_THREADS) \
	  > $(FLAT_SIGNOFF)/sge_top.log 2>&1 || { tail -20 $(FLAT_SIGNOFF)/sge_top.log; exit 1; }
	test -s $(FLAT_TOP_SPEF_slow) && test -s $(FLAT_TOP_SPEF_fast)

# Top netlist
$(FLAT_DIR)/top.v: $(FLAT_TOP_DB) build/slice/abstract/sge_slice_slow.lib scripts/flat_views.tcl
	mkdir -p $(FLAT_DIR)
	LIB_FILES="$(call FLAT_LIB_LIST,WC_NLDM_LIB_FILES) build/slice/abstract/sge_slice_slow.lib" \
	  DESIGN_DB=$(FLAT_TOP_DB) NETLIST_OUT=$@ \
	  $(FLAT_PIN) $(LAYOUT_TOOL) -exit -threads $(FLAT_THREADS) scripts/flat_views.tcl \
	  > $(FLAT_DIR)/top_views.log 2>&1 || { tail -20 $(FLAT_DIR)/top_views.log; rm -f $@; exit 1; }

# Slice netlist, written from the routed database that its parasitics come from
$(FLAT_DIR)/slice.v: $(FLAT_SLICE_RESULTS)/6_final.odb scripts/flat_views.tcl
	mkdir -p $(FLAT_DIR)
	LIB_FILES="$(FLAT_LIBS_slow)" DESIGN_DB=$< NETLIST_OUT=$@ \
	  $(FLAT_PIN) $(LAYOUT_TOOL) -exit -threads $(FLAT_THREADS) scripts/flat_views.tcl \
	  > $(FLAT_DIR)/slice_views.log 2>&1 || { tail -20 $(FLAT_DIR)/slice_views.log; rm -f $@; exit 1; }

# $(call flat_run,CORNER,GRADE,SLICE SPEF,LOG,CLOCK CHECK,SLICES READ): one
# session, whose exit code ends the log
define flat_run
	@echo "flat timing: $(1) $(2), slice parasitics $(3) -> $(4)"
	@LIB_FILES="$(FLAT_LIBS_$(1))" NETLISTS="$(FLAT_DIR)/top.v $(FLAT_DIR)/slice.v" TOP=sge_top \
	  TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) SLICE_SPEF=$(3) SLICE_INSTANCES="$(if $(6),$(6),$(FLAT_SLICES))" \
	  SDC_IN=constraints/sge_top.sdc VIEW_CORNER=$(1) SGE_GRADE=$(2) SIGNOFF_MODE=func CLOCK_CHECK=$(5) \
	  LINK_CHECK=$(if $(filter eol,$(2)),1,0) \
	  TIMER_SETTINGS=$(FLAT_TIMER) \
	  $(FLAT_PIN) $(LAYOUT_TOOL) -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(4).part 2>&1; \
	  echo "exit_code $$?" >> $(4).part
	@mv $(4).part $(4)
endef

FLAT_INPUTS = $(FLAT_DIR)/top.v $(FLAT_DIR)/slice.v scripts/flat_timing.tcl $(FLAT_TIMER) \
  constraints/sge_top.sdc constraints/grade.tcl

$(FLAT_DIR)/slow_%.log: $(FLAT_INPUTS) $(FLAT_SLICE_SPEF_slow) $(FLAT_TOP_SPEF_slow)
	$(call flat_run,slow,$*,$(FLAT_SLICE_SPEF_slow),$@,$(if $(filter eol,$*),1,0))
	@grep -E "^(PASS|FAIL) " $@ || true

$(FLAT_DIR)/fast_%.log: $(FLAT_INPUTS) $(FLAT_SLICE_SPEF_fast) $(FLAT_TOP_SPEF_fast)
	$(call flat_run,fast,$*,$(FLAT_SLICE_SPEF_fast),$@,0)
	@grep -E "^(PASS|FAIL) " $@ || true

# Bad inputs
# A slice leaf clock net with 23 registers gets 60 times its wire capacitance
# in every copy. Its registers then clock well after the rest, so skew over clk
# must fail where the real run passes. The write clock net of one register
# file gets 60 times its wire resistance in every copy, so that SRAM pin clocks
# late while every register keeps its arrival, and insertion and skew must
# fail, and the transition at the end of that net must break the clock-path
# limit. A run that leaves one copy without parasitics, and a log cut short,
# must fail as well.
FLAT_BAD_NET = clknet_leaf_126__04543_
FLAT_BAD_MACRO_NET = u_owner\.u_loop\.g_macro\[0\]\.u_bank\.u_macro_wclk
FLAT_BAD_DIR = $(FLAT_DIR)/selftest

flat-timing-selftest: $(FLAT_DIR)/slow_eol.log
	mkdir -p $(FLAT_BAD_DIR)
	awk -v net=$(FLAT_BAD_NET) -v scale=60 ' \
	  $$1 ~ /^\*[0-9]+$$/ && $$2 == net { id = $$1 } \
	  $$1 == "*D_NET" { inside = ($$2 == id || $$2 == net); if (inside) $$3 = $$3 * scale } \
	  inside && $$1 == "*CAP" { caps = 1 } \
	  inside && ($$1 == "*RES" || $$1 == "*END") { caps = 0 } \
	  caps && NF == 3 { $$3 = $$3 * scale } \
	  { print }' $(FLAT_SLICE_SPEF_slow) > $(FLAT_BAD_DIR)/slice_slow.spef
	@if cmp -s $(FLAT_SLICE_SPEF_slow) $(FLAT_BAD_DIR)/slice_slow.spef; then \
	  echo "FAIL flat timing self-test: $(FLAT_BAD_NET) was not found in the slice parasitics"; exit 1; fi
	NET='$(FLAT_BAD_MACRO_NET)' awk -v scale=60 ' \
	  $$1 ~ /^\*[0-9]+$$/ && $$2 == ENVIRON["NET"] { id = $$1 } \
	  $$1 == "*D_NET" { inside = ($$2 == id) } \
	  inside && $$1 == "*RES" { resistors = 1 } \
	  inside && $$1 == "*END" { resistors = 0 } \
	  resistors && NF == 4 { $$4 = $$4 * scale } \
	  { print }' $(FLAT_SLICE_SPEF_slow) > $(FLAT_BAD_DIR)/slice_slow_macro.spef
	@if cmp -s $(FLAT_SLICE_SPEF_slow) $(FLAT_BAD_DIR)/slice_slow_macro.spef; then \
	  echo "FAIL flat timing self-test: $(FLAT_BAD_MACRO_NET) was not found in the slice parasitics"; exit 1; fi
	$(call flat_run,slow,eol,$(FLAT_BAD_DIR)/slice_slow.spef,$(FLAT_BAD_DIR)/slow_eol.log,1)
	$(call flat_run,slow,eol,$(FLAT_BAD_DIR)/slice_slow_macro.spef,$(FLAT_BAD_DIR)/slow_eol_macro.log,1)
	$(call flat_run,fast,fresh,$(FLAT_SLICE_SPEF_fast),$(FLAT_BAD_DIR)/no_parasitics.log,0,$(filter-out u_slice7,$(FLAT_SLICES)))
	head -n 40 $(FLAT_DIR)/slow_eol.log > $(FLAT_BAD_DIR)/cut_short.log
	@grep -q "^PASS skew clk " $(FLAT_DIR)/slow_eol.log || { \
	  echo "FAIL flat timing self-test: skew over clk already fails on the real layout"; exit 1; }
	@grep -E "^(level clk u_slice0|skew clk|FAIL skew)" $(FLAT_BAD_DIR)/slow_eol.log
	@if ! grep -q "^FAIL skew clk " $(FLAT_BAD_DIR)/slow_eol.log || \
	  $(PYTHON) scripts/flat_judge.py --macro-pins $(FLAT_MACRO_PINS) --clock $(FLAT_BAD_DIR)/slow_eol.log \
	  $(FLAT_BAD_DIR)/slow_eol.log > $(FLAT_BAD_DIR)/judge_bad.log; then \
	  echo "FAIL flat timing self-test: the loaded clock net passed"; exit 1; fi
	@grep -E "^(register_clock_pins clk|macro_clock_pins clk|insertion_max clk|skew clk|clock_transition_max|FAIL)" $(FLAT_BAD_DIR)/slow_eol_macro.log
	@if ! grep -q "^register_clock_pins clk .* max $$(sed -n 's/^register_clock_pins clk .* max //p' $(FLAT_DIR)/slow_eol.log)$$" \
	  $(FLAT_BAD_DIR)/slow_eol_macro.log; then \
	  echo "FAIL flat timing self-test: the loaded SRAM clock net moved the registers' latest arrival"; exit 1; fi
	@if ! grep -q "^FAIL insertion_max clk " $(FLAT_BAD_DIR)/slow_eol_macro.log || \
	  $(PYTHON) scripts/flat_judge.py --macro-pins $(FLAT_MACRO_PINS) --clock $(FLAT_BAD_DIR)/slow_eol_macro.log \
	  $(FLAT_BAD_DIR)/slow_eol_macro.log > $(FLAT_BAD_DIR)/judge_macro.log; then \
	  echo "FAIL flat timing self-test: the loaded SRAM clock net passed"; exit 1; fi
	@grep -q "^PASS clock_transition " $(FLAT_DIR)/slow_eol.log || { \
	  echo "FAIL flat timing self-test: clock-path transition already fails on the real layout"; exit 1; }
	@if ! grep -q "^FAIL clock_transition " $(FLAT_BAD_DIR)/slow_eol_macro.log || \
	  ! grep -q "FAIL clock transition .* at u_slice[0-7]/u_owner\.u_loop\.g_macro\[0\]\.u_bank\." \
	  $(FLAT_BAD_DIR)/judge_macro.log; then \
	  echo "FAIL flat timing self-test: the loaded SRAM clock net passed the clock-path transition limit"; exit 1; fi
	@if ! grep -q "^FAIL annotation " $(FLAT_BAD_DIR)/no_parasitics.log || \
	  $(PYTHON) scripts/flat_judge.py $(FLAT_BAD_DIR)/no_parasitics.log > $(FLAT_BAD_DIR)/judge_missing.log; then \
	  echo "FAIL flat timing self-test: a slice copy without parasitics passed"; exit 1; fi
	@if $(PYTHON) scripts/flat_judge.py --macro-pins $(FLAT_MACRO_PINS) --clock $(FLAT_BAD_DIR)/cut_short.log \
	  $(FLAT_BAD_DIR)/cut_short.log > $(FLAT_BAD_DIR)/judge_cut.log; then \
	  echo "FAIL flat timing self-test: a log cut short passed"; exit 1; fi
	@grep -h "FAIL" $(FLAT_BAD_DIR)/judge_bad.log $(FLAT_BAD_DIR)/judge_macro.log $(FLAT_BAD_DIR)/judge_missing.log \
	  $(FLAT_BAD_DIR)/judge_cut.log
	@echo "PASS flat timing self-test: the loaded clock net fails skew, the loaded SRAM clock net fails insertion and clock-path transition with the registers unchanged, and a copy without parasitics and a log cut short fail"
