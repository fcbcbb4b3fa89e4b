# Project checks beside sign-off: reset from unknown state, scan shift, threshold and hold-buffer mix

CHECKS_MK := $(lastword $(MAKEFILE_LIST))

FLOW_HOME     ?= /opt/orfs/flow
CHECKS_DIR    ?= build/checks
CHECK_THREADS ?= 2
SIM_TOOL      ?= poppy
LAYOUT_TOOL   ?= /usr/local/bin/laypnr
PYTHON        ?= python3

CHECK_PIN = taskset -c 0-$(shell expr $(CHECK_THREADS) - 1)
STDCELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: checks checks-selftest

checks: xcheck scan-slice scan-top cell-mix-slice cell-mix-top

checks-selftest: xcheck-selftest scan-selftest cell-mix-selftest

# Four-state reset
# Poppy runs four-state by default. Every RTL register and macro word starts
# at x, and the bench holds every clock gate closed until its enable is known.
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_RTL = rtl/sge_pkg.sv rtl/sge_fp_pkg.sv \
  $(filter-out rtl/sge_pkg.sv rtl/sge_fp_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/macros/*.v)

# $(call xcheck_run,FOLDER,RTL FILES): leaves sim.log and the exit code in FOLDER
define xcheck_run
	mkdir -p $(1)
	printf '%s\n' $(2) tb/sge_xcheck_tb.sv > $(1)/files.f
	$(CHECK_PIN) $(SIM_TOOL) sim -f $(1)/files.f -v $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  --top sge_xcheck_tb --seed 1 --threads $(CHECK_THREADS) > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_code
endef

.PHONY: xcheck xcheck-selftest
xcheck:
	$(call xcheck_run,$(XCHECK_DIR),$(XCHECK_RTL))
	@grep -E "^XCHECK (ERROR|unknown)|ProcAssertFail|^ERROR" $(XCHECK_DIR)/sim.log | head -40 || true
	@if grep -q "^PASS xcheck" $(XCHECK_DIR)/sim.log && [ "$$(cat $(XCHECK_DIR)/exit_code)" = 0 ]; then \
	  grep "^PASS xcheck" $(XCHECK_DIR)/sim.log; \
	elif grep -q "^FAIL xcheck" $(XCHECK_DIR)/sim.log; then \
	  grep "^FAIL xcheck" $(XCHECK_DIR)/sim.log; exit 1; \
	else \
	  echo "FAIL xcheck: no verdict, simulator exit $$(cat $(XCHECK_DIR)/exit_code) (see $(XCHECK_DIR)/sim.log)"; exit 1; \
	fi

# Bad input: the slice root gate without its reset term (design review DR9)
xcheck-selftest:
	mkdir -p $(XCHECK_DIR)/dr9
	sed 's/\.enable(clock_en_q | rst)/.enable(clock_en_q)/' rtl/sge_slice_ctrl.sv > $(XCHECK_DIR)/dr9/sge_slice_ctrl.sv
	@if cmp -s rtl/sge_slice_ctrl.sv $(XCHECK_DIR)/dr9/sge_slice_ctrl.sv; then \
	  echo "FAIL xcheck self-test: the root gate enable was not found in rtl/sge_slice_ctrl.sv"; exit 1; fi
	$(call xcheck_run,$(XCHECK_DIR)/dr9,$(patsubst rtl/sge_slice_ctrl.sv,$(XCHECK_DIR)/dr9/sge_slice_ctrl.sv,$(XCHECK_RTL)))
	@grep "^FAIL xcheck" $(XCHECK_DIR)/dr9/sim.log || true
	@if ! grep -q "^PASS xcheck" $(XCHECK_DIR)/dr9/sim.log && [ "$$(cat $(XCHECK_DIR)/dr9/exit_code)" != 0 ] \
	  && grep -q "^XCHECK unknown: u_slice0.req_out_valid" $(XCHECK_DIR)/dr9/sim.log; then \
	  echo "PASS xcheck self-test: $$(grep -c '^XCHECK unknown: u_slice' $(XCHECK_DIR)/dr9/sim.log) slice outputs unknown without the reset term"; \
	else \
	  echo "FAIL xcheck self-test: the bench did not catch the root gate without its reset term"; exit 1; \
	fi

# Scan shift
# The netlist is written from the routed database. A top run also reads the
# slice netlist, so that its slice instances elaborate.
SCAN_MODELS = $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*.v) $(STDCELL_MODELS)/empty.v $(wildcard rtl/macros/*.v)
scan_slice_DB ?= build/slice/results/asap7/sge_slice/base/6_final.odb
scan_top_DB ?= build/topflow/results/asap7/sge_top/base/6_final.odb
scan_top_LIBRARY = $(CHECKS_DIR)/scan_slice/netlist.v

# $(call scan_run,FOLDER,LEVEL,NETLIST,LOWER NETLISTS): prepare, shift and check
define scan_run
	$(PYTHON) scripts/scan_shift.py prepare --level $(2) --netlist $(3) $(foreach lower,$(4),--library $(lower)) \
	  $(foreach model,$(SCAN_MODELS),--model $(model)) --out $(1)
	$(CHECK_PIN) $(SIM_TOOL) sim $$(sed 's/^/-v /' $(1)/libraries.txt) $$(cat $(1)/sources.txt) \
	  --top sge_scan_shift_tb --seed 1 --threads $(CHECK_THREADS) -nospecify > $(1)/sim.log 2>&1; \
	status=$$?; grep "^SCAN" $(1)/sim.log | grep -v "^SCAN chain .* mismatches 0$$" | head -20; \
	$(PYTHON) scripts/scan_shift.py check --out $(1) --log $(1)/sim.log; verdict=$$?; \
	if [ $$status -ne 0 ]; then echo "FAIL scan shift: simulator exit $$status (see $(1)/sim.log)"; exit 1; fi; \
	exit $$verdict
endef

define scan_level
$(CHECKS_DIR)/scan_$(1)/netlist.v: $$(scan_$(1)_DB) scripts/write_netlist.tcl
	mkdir -p $$(@D)
	DESIGN_DB=$$< NETLIST_OUT=$$@ $(CHECK_PIN) $(LAYOUT_TOOL) -exit -threads $(CHECK_THREADS) scripts/write_netlist.tcl \
	  > $$(@D)/netlist.log 2>&1 || { tail -5 $$(@D)/netlist.log; rm -f $$@; exit 1; }

.PHONY: scan-$(1)
scan-$(1): $(CHECKS_DIR)/scan_$(1)/netlist.v $$(scan_$(1)_LIBRARY)
	$$(call scan_run,$(CHECKS_DIR)/scan_$(1),$(1),$$<,$$(scan_$(1)_LIBRARY))
endef

$(eval $(call scan_level,slice))
$(eval $(call scan_level,top))

# Bad inputs: one slice flop with SE tied low, which only the shift finds,
# and one with SI tied low, which breaks the trace
.PHONY: scan-selftest scan-bad-se
scan-selftest: $(CHECKS_DIR)/scan_slice/netlist.v
	mkdir -p $(CHECKS_DIR)/scan_bad_se $(CHECKS_DIR)/scan_bad_si
	$(PYTHON) scripts/scan_shift.py break --netlist $< --pin SE --output $(CHECKS_DIR)/scan_bad_se/netlist.v
	$(PYTHON) scripts/scan_shift.py break --netlist $< --pin SI --output $(CHECKS_DIR)/scan_bad_si/netlist.v
	@if $(MAKE) --no-print-directory -f $(CHECKS_MK) scan-bad-se; then \
	  echo "FAIL scan self-test: a flop with SE tied low passed"; exit 1; fi
	@if $(PYTHON) scripts/scan_shift.py prepare --level slice --netlist $(CHECKS_DIR)/scan_bad_si/netlist.v \
	  $(foreach model,$(SCAN_MODELS),--model $(model)) --out $(CHECKS_DIR)/scan_bad_si; then \
	  echo "FAIL scan self-test: a flop with SI tied low was traced"; exit 1; fi
	@echo "PASS scan self-test: both bad netlists fail"

scan-bad-se:
	$(call scan_run,$(CHECKS_DIR)/scan_bad_se,slice,$(CHECKS_DIR)/scan_bad_se/netlist.v,)

# Threshold mix and hold buffers
CELL_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: cell-mix-slice cell-mix-top cell-mix-selftest
cell-mix-slice: build/slice/final.def
	$(PYTHON) scripts/cell_mix.py --def $< $(foreach lef,$(CELL_LEFS),--lef $(lef))

cell-mix-top: build/topflow/final.def
	$(PYTHON) scripts/cell_mix.py --def $< $(foreach lef,$(CELL_LEFS),--lef $(lef)) --lef build/slice/abstract/sge_slice.lef

cell-mix-selftest:
	@if $(PYTHON) scripts/cell_mix.py --def tests/cases/cell_mix_over_limits.def $(foreach lef,$(CELL_LEFS),--lef $(lef)); then \
	  echo "FAIL cell mix self-test: tests/cases/cell_mix_over_limits.def passed"; exit 1; fi
	@echo "PASS cell mix self-test: tests/cases/cell_mix_over_limits.def fails"
