# Rodezite-SGE: models, testbench, synthesis, layout and sign-off

SHELL := /bin/bash

include tools/flow.mk
include tools/views.mk
include tools/start_clock_gap.mk
include tools/checks.mk
include tools/equiv.mk
include tools/power.mk
include tools/flat.mk
include tools/routed.mk
include tools/slice_monitor.mk
include tools/reports.mk
include tools/breakdown.mk

.PHONY: all model bench ci signoff clean mutant-proofs clock-gate-proof own-checks views views-check views-check-selftest port-match port-match-selftest power-sources-check power-sources-selftest \
  slice-utilization slice-utilization-selftest cell-breakdown cell-breakdown-selftest \
  clock-trunk-report timing-report power-breakdown power-breakdown-selftest power-targets power-targets-selftest

all: slice-final slice-abstract top-final

# Protocol models (outside CI)
model:
	bash model/run.sh

# Testbench on the RTL at both levels
bench:
	signoff run signoff/sge_top.toml --only lock,design,bench --out build/signoff/bench_top
	signoff run signoff/sge_slice.toml --only lock,design,bench --out build/signoff/bench_slice

# Proofs on surviving mutants of the top's draw, each beside a control that must fail
mutant-proofs:
	$(PIN_CPUS) bash tests/mutants/run.sh build/mutant_proofs $(FLOW_THREADS)

# No ctrl_start or request meets a shut slice gate, by k-induction over the
# top's control, beside a control on the released clock controller that must fail
clock-gate-proof:
	$(PIN_CPUS) bash tests/proofs/run.sh build/clock_gate_proof $(FLOW_THREADS)

# Top registers facing a slice against that slice's port registers, pair by
# pair at SS end of life, from the flat timing run; the bad input is the same
# log cut before its port lines
port-match: build/flat/slow_eol.log
	$(PYTHON) scripts/port_match.py $<

port-match-selftest: build/flat/slow_eol.log
	mkdir -p build/flat/selftest
	sed '/^port_match u_slice7 /,$$d' $< > build/flat/selftest/port_cut.log
	@if $(PYTHON) scripts/port_match.py build/flat/selftest/port_cut.log > build/flat/selftest/port_cut.out; then \
	  echo "FAIL port match self-test: a log without slice 7's pairs passed"; exit 1; fi
	@grep FAIL build/flat/selftest/port_cut.out
	@echo "PASS port match self-test: a log without slice 7's pairs fails"

# The feed points in the top's sign-off configuration against the M9 straps
# of the routed top; the bad input moves one VDD point off its strap
power-sources-check: build/topflow/power_sources.toml
	$(PYTHON) scripts/check_sources.py --config signoff/sge_top.toml --layout $<

power-sources-selftest: build/topflow/power_sources.toml
	mkdir -p build/topflow/selftest
	{ echo "[power]"; sed '0,/"M9", \([0-9.]*\), /s//"M9", 1.0, /' $<; } > build/topflow/selftest/moved_point.toml
	@if $(PYTHON) scripts/check_sources.py --config build/topflow/selftest/moved_point.toml --layout $< \
	  > build/topflow/selftest/moved_point.out; then \
	  echo "FAIL feed point self-test: a point off its strap passed"; exit 1; fi
	@grep FAIL build/topflow/selftest/moved_point.out | head -3
	@echo "PASS feed point self-test: a point off its strap fails"

# Slice utilization on the routed DEF, fill and decap left out
UTILIZATION_DEF ?= build/slice/final.def
UTILIZATION_DIR ?= build/utilization

slice-utilization: $(UTILIZATION_DEF)
	$(PYTHON) scripts/check_floorplan.py --level slice --def $< --utilization

# Bad inputs: the routed slice without its scan flops, with each of them
# twice, and in a die 10.8 um taller (DEF units of 1 nm), whose core grows
# with it
slice-utilization-selftest: $(UTILIZATION_DEF)
	mkdir -p $(UTILIZATION_DIR)
	flops=$$(grep -c '^ *- [^ ]* SDF' $<); \
	awk -v flops=$$flops '/^COMPONENTS [0-9]+ ;/ { $$2 -= flops } !/^ *- [^ ]* SDF/' $< > $(UTILIZATION_DIR)/no_flops.def && \
	awk -v flops=$$flops '/^COMPONENTS [0-9]+ ;/ { $$2 += flops } { print } /^ *- [^ ]* SDF/ { sub(/- /, "- copy_"); print }' \
	  $< > $(UTILIZATION_DIR)/flops_twice.def
	awk '/^DIEAREA / { $$8 += 10800 } { print }' $< > $(UTILIZATION_DIR)/taller_die.def
	@for case in no_flops flops_twice taller_die; do \
	  if $(PYTHON) scripts/check_floorplan.py --level slice --def $(UTILIZATION_DIR)/$$case.def --utilization \
	    > $(UTILIZATION_DIR)/$$case.log 2>&1; then \
	    echo "FAIL utilization self-test: $$case passed"; exit 1; fi; \
	  grep -H "FAIL  utilization" $(UTILIZATION_DIR)/$$case.log \
	    || { echo "FAIL utilization self-test: $$case failed before its figure"; tail -3 $(UTILIZATION_DIR)/$$case.log; exit 1; }; \
	done
	@echo "PASS utilization self-test: the slice without its scan flops, with them twice and in a taller die fails"

# Placed cells of both routed levels by kind
BREAKDOWN_TOP_DEF   ?= build/topflow/final.def
BREAKDOWN_SLICE_DEF ?= build/slice/final.def
BREAKDOWN_SLICE_LEF ?= build/slice/abstract/sge_slice.lef
BREAKDOWN_DIR       ?= build/cellcount

cell-breakdown: $(BREAKDOWN_TOP_DEF) $(BREAKDOWN_SLICE_DEF) $(BREAKDOWN_SLICE_LEF)
	$(PYTHON) scripts/cell_breakdown.py --def $(BREAKDOWN_TOP_DEF) $(foreach lef,$(CELL_LEFS) $(BREAKDOWN_SLICE_LEF),--lef $(lef))
	$(PYTHON) scripts/cell_breakdown.py --def $(BREAKDOWN_SLICE_DEF) $(foreach lef,$(CELL_LEFS),--lef $(lef))

# Bad inputs, each from the routed slice: a hold buffer on a master that no
# LEF holds, a repeater under a name that no rule knows, and a clock tree
# buffer renamed as a repeater, which the clock nets give away
cell-breakdown-selftest: $(BREAKDOWN_SLICE_DEF)
	mkdir -p $(BREAKDOWN_DIR)/selftest
	sed '0,/^\( *- hold[0-9]* [A-Za-z0-9]*\)_ASAP7_75t_[A-Z]*/s//\1_UNKNOWN/' $< > $(BREAKDOWN_DIR)/selftest/unknown_master.def
	sed '0,/^\( *- \)rebuffer\([0-9]\)/s//\1spare\2/' $< > $(BREAKDOWN_DIR)/selftest/unknown_name.def
	name=$$(grep -m1 -o '^ *- clkbuf_[^ ]*' $< | sed 's/^ *- //'); \
	sed -e "s/^\( *- \)$$name /\1rebuffer999999 /" -e "s/( $$name /( rebuffer999999 /g" $< > $(BREAKDOWN_DIR)/selftest/clock_repeater.def
	@for case in unknown_master:"no LEF class" unknown_name:"meet no rule" clock_repeater:"cells on clock nets differ"; do \
	  file=$(BREAKDOWN_DIR)/selftest/$${case%%:*}.def; \
	  if cmp -s $< $$file; then echo "FAIL cell breakdown self-test: $${case%%:*} is the routed DEF unchanged"; exit 1; fi; \
	  if $(PYTHON) scripts/cell_breakdown.py --def $$file $(foreach lef,$(CELL_LEFS),--lef $(lef)) > $${file%.def}.log 2>&1; then \
	    echo "FAIL cell breakdown self-test: $${case%%:*} passed"; exit 1; fi; \
	  grep -H "FAIL cell breakdown: .*$${case#*:}" $${file%.def}.log \
	    || { echo "FAIL cell breakdown self-test: $${case%%:*} failed for another reason"; tail -3 $${file%.def}.log; exit 1; }; \
	done
	@echo "PASS cell breakdown self-test: an unknown master, an unknown name and a clock buffer named as a repeater fail"

# Reports
REPORT_DIR ?= build/reports

# Clock trunks of both routed levels, one file a level, with the DEF's checksum
clock-trunk-report: $(slice_WORK)/final.def $(top_WORK)/final.def
	mkdir -p $(REPORT_DIR)
	@status=0; \
	$(foreach level,slice top,{ \
	  echo "def $($(level)_WORK)/final.def sha256 $$(sha256sum < $($(level)_WORK)/final.def | cut -c1-16)"; \
	  $(foreach clock,$($(level)_CLOCKS),$(PYTHON) scripts/check_clock_layers.py --def $($(level)_WORK)/final.def \
	    --layers $($(level)_CLOCK_LAYERS) --clock $(clock) || status=1;) \
	} > $(REPORT_DIR)/clock_trunks_$(level).txt;) \
	grep -H -E "^(def|clock|PASS|FAIL)" $(REPORT_DIR)/clock_trunks_*.txt; \
	exit $$status

# Setup and hold from sign-off's slack check, for each level at end of life
# and fresh, each run in its own folder
define slack_run
build/so_slack_$(1)_$(2)/report.json: signoff/$$($(1)_TOP).toml signoff/$$($(1)_TOP).limits.toml $$($(1)_SDC) \
  constraints/grade.tcl $$($(1)_WORK)/final.def $$($(1)_WORK)/final.gds $$($(1)_LIBS)
	$$(PIN_CPUS) signoff run signoff/$$($(1)_TOP).toml --only slack -D grade=$(2) -j $$(FLOW_THREADS) --out $$(@D)
endef
$(foreach level,slice top,$(foreach grade,eol fresh,$(eval $(call slack_run,$(level),$(grade)))))

SLACK_REPORTS = $(foreach level,slice top,$(foreach grade,eol fresh,build/so_slack_$(level)_$(grade)/report.json))

# One table of both levels and the flat run, whose logs flat.mk makes
timing-report: $(SLACK_REPORTS) $(FLAT_LOGS) scripts/timing_table.py
	mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/timing_table.py $(foreach level,slice top,$(foreach grade,eol fresh, \
	  --level $(level):$(grade):build/so_slack_$(level)_$(grade)/report.json)) \
	  $(foreach run,$(FLAT_RUNS),--flat $(run):$(FLAT_DIR)/$(run).log) --out $(REPORT_DIR)/timing.txt
	cat $(REPORT_DIR)/timing.txt

# Every own check beside sign-off, the top's scan shift and the summed drop
# included; ir-sum reads the reports that make signoff writes
own-checks: checks flat-timing port-match idle-power ir-sum slice-utilization cell-breakdown \
  slice-clock-layers top-clock-layers power-sources-check power-breakdown power-breakdown-selftest power-targets power-targets-selftest

# Everything that CI runs on a landing
ci:
	bash scripts/ci.sh

# Both levels from the committed files, the sign-off command on each, the
# slice first, and then every own check. The top is judged only once the
# slice has passed on the same GDS.
SIGNOFF_ARGS ?=
signoff: all
	signoff run signoff/sge_slice.toml $(SIGNOFF_ARGS)
	status=0; signoff run signoff/sge_top.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; exit $$status

clean:
	rm -rf build/*
