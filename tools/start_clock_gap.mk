# Commands and resets around the end of the clock hold, on the whole top in Poppy

SIM_TOOL         ?= poppy
PYTHON           ?= python3
FLOW_HOME        ?= /opt/orfs/flow
GAP_CPUS         ?= 4-7
GAP_THREADS      ?= 4
GAP_DIR          ?= build/start_clock_gap
GAP_RELEASED_DIR ?= $(GAP_DIR)_released
GAP_FILE          = tests/cases/start_clock_gap_tb.sv
GAP_CELLS         = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
GAP_PLUSARGS     ?= +seed=1
GAP_CLOCK_CTRL    = rtl/sge_clock_ctrl.sv

.PHONY: start-clock-gap start-clock-gap-released

# RTL and macro models in design.json's order, then the bench's drivers and model, the sweep last
GAP_SOURCES := $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); \
  models = [m for macro in d['macros'] for m in macro['model'] if m not in d['files']]; \
  print(' '.join(d['files'] + models + [f for f in d['bench']['files'] if f != 'tb/sge_tb.sv']))") $(GAP_FILE)

GAP_SIM = taskset -c $(GAP_CPUS) $(SIM_TOOL) sim -v $(GAP_CELLS) --top start_clock_gap_tb --seed 1 --threads $(GAP_THREADS)

start-clock-gap:
	mkdir -p $(GAP_DIR)
	printf '%s\n' $(GAP_SOURCES) > $(GAP_DIR)/files.f
	$(GAP_SIM) -f $(GAP_DIR)/files.f $(GAP_PLUSARGS) > $(GAP_DIR)/sim.log 2>&1; echo $$? > $(GAP_DIR)/exit_code
	@grep "^GAP RESULT .* FAIL\|^GAP CASE\|^GAP SUMMARY\|BENCH ERROR" $(GAP_DIR)/sim.log || true
	@if [ "$$(cat $(GAP_DIR)/exit_code)" = 0 ] && [ "$$(grep -c '^GAP SUMMARY PASS' $(GAP_DIR)/sim.log)" = 1 ]; then \
	  echo "PASS start clock gap: every case ran at every step (see $(GAP_DIR)/sim.log)"; \
	else \
	  echo "FAIL start clock gap: exit $$(cat $(GAP_DIR)/exit_code) (see $(GAP_DIR)/sim.log)"; \
	  grep -m 3 "START GAP FAIL\|Error\|error" $(GAP_DIR)/sim.log; exit 1; \
	fi

# The released controller, made from the current one by taking clock_en out of
# clocks_ready. This target passes only when the sweep runs to its summary and
# fails there.
start-clock-gap-released:
	mkdir -p $(GAP_RELEASED_DIR)
	sed 's/assign clocks_ready = clock_en \&\& (/assign clocks_ready = (/' $(GAP_CLOCK_CTRL) > $(GAP_RELEASED_DIR)/sge_clock_ctrl.sv
	@if cmp -s $(GAP_CLOCK_CTRL) $(GAP_RELEASED_DIR)/sge_clock_ctrl.sv; then \
	  echo "FAIL start clock gap released: sed left $(GAP_CLOCK_CTRL) unchanged, no released controller to run"; exit 1; \
	fi
	printf '%s\n' $(subst $(GAP_CLOCK_CTRL),$(GAP_RELEASED_DIR)/sge_clock_ctrl.sv,$(GAP_SOURCES)) > $(GAP_RELEASED_DIR)/files.f
	@if grep -qx '$(GAP_CLOCK_CTRL)' $(GAP_RELEASED_DIR)/files.f || ! grep -qx '$(GAP_RELEASED_DIR)/sge_clock_ctrl.sv' $(GAP_RELEASED_DIR)/files.f; then \
	  echo "FAIL start clock gap released: the file list does not take the released controller"; exit 1; \
	fi
	$(GAP_SIM) -f $(GAP_RELEASED_DIR)/files.f $(GAP_PLUSARGS) > $(GAP_RELEASED_DIR)/sim.log 2>&1; echo $$? > $(GAP_RELEASED_DIR)/exit_code
	@grep "^GAP RESULT .* FAIL\|^GAP CASE\|^GAP SUMMARY" $(GAP_RELEASED_DIR)/sim.log || true
	@if [ "$$(cat $(GAP_RELEASED_DIR)/exit_code)" != 0 ] && [ "$$(grep -c '^GAP SUMMARY FAIL' $(GAP_RELEASED_DIR)/sim.log)" = 1 ] \
	    && grep -q '^GAP RESULT .* FAIL' $(GAP_RELEASED_DIR)/sim.log; then \
	  echo "PASS start clock gap released: the sweep fails on the released controller (see $(GAP_RELEASED_DIR)/sim.log)"; \
	else \
	  echo "FAIL start clock gap released: exit $$(cat $(GAP_RELEASED_DIR)/exit_code), no failing sweep summary (see $(GAP_RELEASED_DIR)/sim.log)"; \
	  grep -m 3 "Error\|error" $(GAP_RELEASED_DIR)/sim.log; exit 1; \
	fi
