# START written around the end of the clock hold, on the whole top in Poppy

SIM_TOOL        ?= poppy
PYTHON          ?= python3
FLOW_HOME       ?= /opt/orfs/flow
GAP_CPUS        ?= 4-7
GAP_THREADS     ?= 4
GAP_DIR         ?= build/start_clock_gap
GAP_FILE         = tests/cases/start_clock_gap_tb.sv
GAP_CELLS        = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
GAP_PLUSARGS    ?= +seed=1

.PHONY: start-clock-gap

# RTL and macro models in design.json's order, then the bench's drivers and model, the sweep last
GAP_SOURCES := $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); \
  models = [m for macro in d['macros'] for m in macro['model'] if m not in d['files']]; \
  print(' '.join(d['files'] + models + [f for f in d['bench']['files'] if f != 'tb/sge_tb.sv']))") $(GAP_FILE)

start-clock-gap:
	mkdir -p $(GAP_DIR)
	printf '%s\n' $(GAP_SOURCES) > $(GAP_DIR)/files.f
	taskset -c $(GAP_CPUS) $(SIM_TOOL) sim -v $(GAP_CELLS) --top start_clock_gap_tb --seed 1 --threads $(GAP_THREADS) \
	  -f $(GAP_DIR)/files.f $(GAP_PLUSARGS) > $(GAP_DIR)/sim.log 2>&1; echo $$? > $(GAP_DIR)/exit_code
	@grep "^GAP\|BENCH ERROR" $(GAP_DIR)/sim.log || true
	@if [ "$$(cat $(GAP_DIR)/exit_code)" = 0 ] && [ "$$(grep -c '^START GAP PASS' $(GAP_DIR)/sim.log)" = 1 ]; then \
	  echo "PASS start clock gap: every START offset ran its layer (see $(GAP_DIR)/sim.log)"; \
	else \
	  echo "FAIL start clock gap: exit $$(cat $(GAP_DIR)/exit_code) (see $(GAP_DIR)/sim.log)"; \
	  grep -m 3 "START GAP FAIL\|Error\|error" $(GAP_DIR)/sim.log; exit 1; \
	fi
