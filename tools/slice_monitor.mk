# Slice port monitor in Poppy: the bench's twelve runs, and broken slices that each check must catch

FLOW_HOME       ?= /opt/orfs/flow
SIM_TOOL        ?= poppy
PYTHON          ?= python3
PIN_CPUS        ?= taskset -c 0-3
MONITOR_DIR     ?= build/slice_monitor
MONITOR_THREADS ?= 4
MONITOR_FILE     = tb/sge_slice_monitor.sv
GATE_MONITOR_FILE = tb/sge_gate_monitor.sv
MONITOR_CELLS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: slice-monitor-bench slice-monitor-selftest

# RTL, macro models and bench in design.json's order, with the monitor last
MONITOR_SOURCES := $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); \
  models = [m for macro in d['macros'] for m in macro['model'] if m not in d['files']]; \
  print(' '.join(d['files'] + models + d['bench']['files']))")
MONITOR_SOURCES := $(filter-out $(MONITOR_FILE) $(GATE_MONITOR_FILE),$(MONITOR_SOURCES)) $(MONITOR_FILE) $(GATE_MONITOR_FILE)

MONITOR_SIM = $(PIN_CPUS) $(SIM_TOOL) sim -v $(MONITOR_CELLS) --top sge_tb --seed 1 --threads $(MONITOR_THREADS)

# The twelve runs
slice-monitor-bench:
	mkdir -p $(MONITOR_DIR)/bench
	printf '%s\n' $(MONITOR_SOURCES) > $(MONITOR_DIR)/bench/files.f
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
	  > $(MONITOR_DIR)/bench/runs.txt
	@test -s $(MONITOR_DIR)/bench/runs.txt || { echo "FAIL slice monitor bench: design.json lists no run"; exit 1; }
	@failed=0; while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  $(MONITOR_SIM) -f $(MONITOR_DIR)/bench/files.f $$plusargs > "$(MONITOR_DIR)/bench/$$name.log" 2>&1; status=$$?; \
	  errors=$$(grep -c "^ERROR" "$(MONITOR_DIR)/bench/$$name.log"); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 "$(MONITOR_DIR)/bench/$$name.log")" = "BENCH PASS" ]; then \
	    echo "PASS slice monitor bench $$name"; \
	  else \
	    echo "FAIL slice monitor bench $$name: exit $$status, $$errors errors (see $(MONITOR_DIR)/bench/$$name.log)"; \
	    grep -m 3 "^ERROR" "$(MONITOR_DIR)/bench/$$name.log"; failed=$$((failed + 1)); \
	  fi; \
	done < $(MONITOR_DIR)/bench/runs.txt; \
	test $$failed -eq 0

# Broken slices
# Each case edits one copy of a slice file, runs one bench run, and passes only
# if the simulator exits 1 and the log holds the named check's message. A broken
# slice can report on every edge, so a run ends at its 200th error.
MONITOR_CASES = reset_req_out reset_gather reset_grad reset_ready reset_acc_idle \
  gather_late gather_early gather_high_out_of_reset \
  ready_before_primed ready_late ready_after_layer \
  acc_idle_high pair_busy_low acc_idle_low \
  gate_start_at_hold_end gate_request_early

reset_req_out_FILE  = sge_replay.sv
reset_req_out_EDIT  = s/req_out_valid <= 1'b0;/req_out_valid <= 1'b1;/
reset_req_out_CHECK = reset: req_out_valid high

reset_gather_FILE  = sge_owner.sv
reset_gather_EDIT  = s/gather_out_valid <= 1'b0;/gather_out_valid <= 1'b1;/
reset_gather_CHECK = reset: gather_out_valid high

reset_grad_FILE  = sge_grad_buffer.sv
reset_grad_EDIT  = s/grad_valid <= 1'b0;/grad_valid <= 1'b1;/
reset_grad_CHECK = reset: grad_valid high

reset_ready_FILE  = sge_replay.sv
reset_ready_EDIT  = s/status_ready <= 1'b0;/status_ready <= 1'b1;/
reset_ready_CHECK = reset: status_ready high

reset_acc_idle_FILE  = sge_owner.sv
reset_acc_idle_EDIT  = s/status_acc_idle <= 1'b1;/status_acc_idle <= 1'b0;/
reset_acc_idle_CHECK = reset: status_acc_idle low

# The return leaves through one more register
gather_late_FILE  = sge_owner.sv
gather_late_EDIT  = s/logic         return_unload;/logic return_unload; logic return_late;/; \
  s/return_unload <= unload;/return_unload <= unload; return_late <= return_valid;/; \
  s/gather_out_valid <= return_valid;/gather_out_valid <= return_late;/
gather_late_CHECK = gather: no gather_out_valid three edges after an accumulate or unload

gather_early_FILE  = sge_owner.sv
gather_early_EDIT  = s/gather_out_valid <= return_valid;/gather_out_valid <= accumulate || unload;/
gather_early_CHECK = gather: gather_out_valid without an accumulate or unload three edges before

gather_high_out_of_reset_FILE  = sge_owner.sv
gather_high_out_of_reset_EDIT  = s/gather_out_valid <= return_valid;/gather_out_valid <= 1'b1;/
gather_high_out_of_reset_CHECK = gather: gather_out_valid without an accumulate or unload three edges before

ready_before_primed_FILE  = sge_replay.sv
ready_before_primed_EDIT  = /status_ready <=/s/ && (primed || queue_full);/;/
ready_before_primed_CHECK = ready: status_ready high before the slice is primed

ready_late_FILE  = sge_replay.sv
ready_late_EDIT  = /status_ready <=/s/(primed || queue_full)/primed/
ready_late_CHECK = ready: status_ready low while primed

ready_after_layer_FILE  = sge_replay.sv
ready_after_layer_EDIT  = /status_ready <=/s/ && !last_issue//
ready_after_layer_CHECK = ready: status_ready high after the last issue

acc_idle_high_FILE  = sge_owner.sv
acc_idle_high_EDIT  = s/status_acc_idle <= !(accumulate || pair_busy || loop_busy);/status_acc_idle <= 1'b1;/
acc_idle_high_CHECK = acc_idle: status_acc_idle high with an accumulate in flight

# A product held in the pairing stage no longer counts as busy. The workload
# keeps the loop busy behind every held product, so this case needs gaps.
pair_busy_low_FILE  = sge_acc_pair.sv
pair_busy_low_EDIT  = s/assign busy = arrival_valid || held_valid;/assign busy = 1'b0;/
pair_busy_low_CHECK = acc_idle: status_acc_idle high with an accumulate in flight
pair_busy_low_RUN   = +test=random +seed=1

acc_idle_low_FILE  = sge_owner.sv
acc_idle_low_EDIT  = s/status_acc_idle <= !(accumulate || pair_busy || loop_busy);/status_acc_idle <= 1'b0;/
acc_idle_low_CHECK = acc_idle: status_acc_idle low with no accumulate in flight

# The clock controller as released, whose clocks_ready outlasted clock_en by
# one cycle: the ring run's START on the last edge of the hold meets shut gates
gate_start_at_hold_end_FILE  = sge_clock_ctrl.sv
gate_start_at_hold_end_EDIT  = s/assign clocks_ready = clock_en && (/assign clocks_ready = (/
gate_start_at_hold_end_CHECK = gate: ctrl_start taken
gate_start_at_hold_end_RUN   = +test=ring +seed=1

# Requests one cycle after the enables rise
gate_request_early_FILE  = sge_clock_ctrl.sv
gate_request_early_EDIT  = s/localparam int READY_CYCLES = 4;/localparam int READY_CYCLES = 1;/
gate_request_early_CHECK = gate: a request taken
gate_request_early_RUN   = +test=unload +seed=1

MONITOR_CASE_RUN ?= +test=workload

slice-monitor-selftest: $(addprefix slice-monitor-case-,$(MONITOR_CASES))
	@echo "PASS slice monitor self-test: $(words $(MONITOR_CASES)) broken slices, each caught by its check"

slice-monitor-case-%:
	@test -n "$($*_FILE)" || { echo "FAIL slice monitor self-test: no case $*"; exit 1; }
	mkdir -p $(MONITOR_DIR)/selftest/$*
	sed "$($*_EDIT)" rtl/$($*_FILE) > $(MONITOR_DIR)/selftest/$*/$($*_FILE)
	@if cmp -s rtl/$($*_FILE) $(MONITOR_DIR)/selftest/$*/$($*_FILE); then \
	  echo "FAIL slice monitor self-test $*: the edit matched nothing in rtl/$($*_FILE)"; exit 1; fi
	printf '%s\n' $(patsubst rtl/$($*_FILE),$(MONITOR_DIR)/selftest/$*/$($*_FILE),$(MONITOR_SOURCES)) \
	  > $(MONITOR_DIR)/selftest/$*/files.f
	$(MONITOR_SIM) --stop-after-errors 200 -f $(MONITOR_DIR)/selftest/$*/files.f $(or $($*_RUN),$(MONITOR_CASE_RUN)) > $(MONITOR_DIR)/selftest/$*/sim.log 2>&1; \
	  echo $$? > $(MONITOR_DIR)/selftest/$*/exit_code
	@if [ "$$(cat $(MONITOR_DIR)/selftest/$*/exit_code)" != 0 ] \
	  && grep -q -F "$($*_CHECK)" $(MONITOR_DIR)/selftest/$*/sim.log; then \
	  echo "PASS slice monitor self-test $*: $$(grep -c -F '$($*_CHECK)' $(MONITOR_DIR)/selftest/$*/sim.log) reports of '$($*_CHECK)'"; \
	else \
	  echo "FAIL slice monitor self-test $*: exit $$(cat $(MONITOR_DIR)/selftest/$*/exit_code), no '$($*_CHECK)' in $(MONITOR_DIR)/selftest/$*/sim.log"; \
	  grep -m 3 "^ERROR" $(MONITOR_DIR)/selftest/$*/sim.log; exit 1; \
	fi
