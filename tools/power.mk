# Idle power ratio and summed static IR drop, beside sign-off

FLOW_HOME     ?= /opt/orfs/flow
POWER_DIR     ?= build/power
POWER_THREADS ?= 3
POWER_CPUS    ?= 0-$(shell expr $(POWER_THREADS) - 1)
SIM_TOOL      ?= poppy
LAYOUT_TOOL   ?= /usr/local/bin/laypnr
PYTHON        ?= python3

POWER_PIN = taskset -c $(POWER_CPUS)

.DELETE_ON_ERROR:
.PHONY: idle-power idle-power-selftest ir-sum ir-sum-selftest

# Workload on the RTL
# Poppy dumps unpacked arrays only with +vcd_arrays, and register files and
# product pipelines are arrays. The clock gate cell model is simulated, so its
# GCLK pin carries the gated clock of each window.
POWER_SOURCES := $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); \
  models = [m for macro in d['macros'] for m in macro['model'] if m not in d['files']]; \
  print(' '.join(d['files'] + models + d['bench']['files']))")
POWER_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(POWER_DIR)/workload.vcd: $(POWER_SOURCES) design.json
	mkdir -p $(@D)
	printf '%s\n' $(POWER_SOURCES) > $(@D)/workload.f
	$(POWER_PIN) $(SIM_TOOL) sim -f $(@D)/workload.f -v $(POWER_CELL_MODELS) --top sge_tb --seed 1 \
	  --threads $(POWER_THREADS) +test=workload -vcd $@ +vcd_arrays > $(@D)/workload.log 2>&1 \
	  || { tail -20 $(@D)/workload.log; rm -f $@; exit 1; }
	@grep -q "^BENCH PASS" $(@D)/workload.log || { echo "FAIL idle power: the workload run did not pass"; rm -f $@; exit 1; }
	@grep "^FIGURE" $(@D)/workload.log

# Netlists and parasitics
# Both levels' routed netlists; the top's parasitics come from its final report.
SLICE_FINAL  = build/slice/results/asap7/sge_slice/base
TOP_FINAL    = build/topflow/results/asap7/sge_top/base
SLICE_NETLIST ?= $(SLICE_FINAL)/6_final.v
SLICE_SPEF    ?= $(SLICE_FINAL)/6_final_typical.spef
TOP_NETLIST   ?= $(TOP_FINAL)/6_final.v
TOP_SPEF      ?= $(TOP_FINAL)/6_final.spef
SLICE_INSTANCES = $(foreach index,0 1 2 3 4 5 6 7,u_slice$(index))

POWER_FLOW_PRINT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/sge_slice/config.mk
POWER_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

$(POWER_DIR)/activity_idle.tcl $(POWER_DIR)/activity_full.tcl &: $(POWER_DIR)/workload.vcd $(SLICE_NETLIST) $(TOP_NETLIST) scripts/power_activity.py
	$(POWER_PIN) $(PYTHON) scripts/power_activity.py --vcd $< --log $(POWER_DIR)/workload.log --top sge_top \
	  --netlist $(SLICE_NETLIST) --netlist $(TOP_NETLIST) $(foreach lib,$(POWER_MACRO_LIBS),--liberty $(lib)) \
	  --out $(POWER_DIR)/activity > $(POWER_DIR)/activity.log 2>&1; status=$$?; cat $(POWER_DIR)/activity.log; exit $$status

# Power of one window at the typical corner, in the layout tool
$(POWER_DIR)/power_%.json: $(POWER_DIR)/activity_%.tcl scripts/idle_power.tcl $(SLICE_NETLIST) $(SLICE_SPEF) $(TOP_NETLIST) $(TOP_SPEF) \
  constraints/sge_top.sdc constraints/grade.tcl
	rm -f $@
	libs="$$($(POWER_FLOW_PRINT) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p')"; \
	test -n "$$libs" || { echo "FAIL idle power: no typical libraries from the flow"; exit 1; }; \
	LIB_FILES="$$libs $(POWER_MACRO_LIBS)" NETLISTS="$(SLICE_NETLIST) $(TOP_NETLIST)" TOP=sge_top \
	  SDC=constraints/sge_top.sdc SLICE_SPEF=$(SLICE_SPEF) SLICE_INSTANCES="$(SLICE_INSTANCES)" TOP_SPEF="$(TOP_SPEF)" \
	  ACTIVITY=$< POWER_JSON=$@ $(POWER_PIN) $(LAYOUT_TOOL) -exit -threads $(POWER_THREADS) scripts/idle_power.tcl \
	  > $(POWER_DIR)/power_$*.log 2>&1 || { tail -20 $(POWER_DIR)/power_$*.log; rm -f $@; exit 1; }
	@grep -q "^FAIL" $(POWER_DIR)/power_$*.log && { grep "^FAIL" $(POWER_DIR)/power_$*.log; rm -f $@; exit 1; } || true
	@test -s $@ || { echo "FAIL idle power: no power report in $(POWER_DIR)/power_$*.log"; exit 1; }
	@grep -E "^(parasitics|annotated|gated tree|register clock)" $(POWER_DIR)/power_$*.log

idle-power: $(POWER_DIR)/power_idle.json $(POWER_DIR)/power_full.json
	@echo "netlists $(SLICE_NETLIST) (x8) $(TOP_NETLIST)"
	$(PYTHON) scripts/idle_ratio.py --idle $(POWER_DIR)/power_idle.json --full $(POWER_DIR)/power_full.json

# Bad input: the idle window with every clock gate passing the free-running
# clock, as if no enable ever dropped. The registers keep their idle values.
$(POWER_DIR)/activity_gates_open.tcl: $(POWER_DIR)/activity_idle.tcl
	awk '$$1 == "annotate_port" && $$2 == "{clk}" { density = $$3 } \
	  $$1 == "annotate_gated_clock" { if (density == "") exit 1; $$3 = density; $$4 = 0.5; changed++ } { print } \
	  END { if (changed == 0) exit 1 }' $< > $@

idle-power-selftest: $(POWER_DIR)/power_gates_open.json $(POWER_DIR)/power_full.json
	@if $(PYTHON) scripts/idle_ratio.py --idle $(POWER_DIR)/power_gates_open.json --full $(POWER_DIR)/power_full.json \
	  > $(POWER_DIR)/gates_open.log; then \
	  cat $(POWER_DIR)/gates_open.log; echo "FAIL idle power self-test: open clock gates in the idle window passed"; exit 1; fi
	@cat $(POWER_DIR)/gates_open.log
	@grep -q "^FAIL idle power: .* % of full load" $(POWER_DIR)/gates_open.log \
	  || { echo "FAIL idle power self-test: the check stopped before its verdict"; exit 1; }
	@echo "PASS idle power self-test: open clock gates in the idle window fail"

# Static IR drop of both levels
SLICE_REPORT ?= build/signoff/sge_slice/report.json
TOP_REPORT   ?= build/signoff/sge_top/report.json

ir-sum:
	$(PYTHON) scripts/ir_sum.py --slice $(SLICE_REPORT) --top $(TOP_REPORT)

# Bad inputs, made from the slice report as a stand-in top: drops of 1.8 %
# (the top's share, must pass), 2.0 % (over the sum) and no VSS item.
IR_TEST_DIR = $(POWER_DIR)/ir_selftest
ir-sum-selftest:
	mkdir -p $(IR_TEST_DIR)
	for case in share:1.8:VSS over:2.0:VSS no_vss:1.8:VSX; do \
	  name=$${case%%:*}; rest=$${case#*:}; drop=$${rest%%:*}; rail=$${rest#*:}; \
	  sed -E -e 's/^( *"top": )"sge_slice"/\1"sge_top"/' \
	    -e 's/("text": ")[0-9.]+ % \(at most/\1'$$drop' % (at most/' \
	    -e 's|"drop/VSS"|"drop/'$$rail'"|' $(SLICE_REPORT) > $(IR_TEST_DIR)/top_$$name.json; \
	done
	@$(PYTHON) scripts/ir_sum.py --slice $(SLICE_REPORT) --top $(IR_TEST_DIR)/top_share.json \
	  || { echo "FAIL ir sum self-test: a top at its 1.8 % share failed"; exit 1; }
	@if $(PYTHON) scripts/ir_sum.py --slice $(SLICE_REPORT) --top $(IR_TEST_DIR)/top_over.json; then \
	  echo "FAIL ir sum self-test: a top drop of 2.0 % passed"; exit 1; fi
	@if $(PYTHON) scripts/ir_sum.py --slice $(SLICE_REPORT) --top $(IR_TEST_DIR)/top_no_vss.json; then \
	  echo "FAIL ir sum self-test: a report without drop/VSS passed"; exit 1; fi
	@echo "PASS ir sum self-test: a top over the sum and a report without a rail fail"
