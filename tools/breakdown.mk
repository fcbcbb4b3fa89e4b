# Standard-cell power by instance, idle and full-load windows at TT and SS

POWER_BREAKDOWN_DIR      ?= build/power_breakdown
POWER_BREAKDOWN_THREADS  ?= $(POWER_THREADS)
POWER_BREAKDOWN_CPUS     ?= $(POWER_CPUS)
POWER_BREAKDOWN_RUN      ?= this build
POWER_BREAKDOWN_ACTIVITY ?= $(POWER_DIR)/activity
POWER_BREAKDOWN_IDLE_JSON ?= $(POWER_DIR)/power_idle.json
POWER_BREAKDOWN_SLICE_PARASITICS ?= build/signoff/sge_slice/parasitics
POWER_BREAKDOWN_TOP_PARASITICS   ?= build/signoff/sge_top/parasitics
POWER_BREAKDOWN_SLICE_DEF ?= build/slice/final.def
POWER_BREAKDOWN_TOP_DEF   ?= build/topflow/final.def
POWER_BASELINE ?= tests/cases/power_baseline_1_0_2.json

BREAKDOWN_PIN = taskset -c $(POWER_BREAKDOWN_CPUS)
BREAKDOWN_CORNERS = TT:TC SS:WC
BREAKDOWN_WINDOWS = idle full

.PHONY: power-breakdown power-breakdown-selftest power-targets power-targets-selftest

# One window at one corner in the layout tool
# $(call breakdown_session,CORNER,FLOW CORNER,WINDOW,ACTIVITY,NETLISTS,OUTPUT,LIBRARY FILTER)
# The flow lists the thresholds that layout may use. SLVT is added, so that
# every flavour of the kit is read at the corner.
breakdown_session = \
  libs="$$($(POWER_FLOW_PRINT) print-$(2)_NLDM_LIB_FILES | sed -n 's/^$(2)_NLDM_LIB_FILES: //p' \
    | tr ' ' '\n' | sed -n '/./{p; s/_LVT_/_SLVT_/p}' $(7) | tr '\n' ' ')"; \
  CORNER=$(1) WINDOW=$(3) LIB_FILES="$$libs" MACRO_LIB_FILES="$(POWER_MACRO_LIBS)" NETLISTS="$(5)" TOP=sge_top \
    SDC=constraints/sge_top.sdc SLICE_INSTANCES="$(SLICE_INSTANCES)" \
    SLICE_SPEF=$(POWER_BREAKDOWN_SLICE_PARASITICS)/$(1).spef TOP_SPEF=$(POWER_BREAKDOWN_TOP_PARASITICS)/$(1).spef \
    ACTIVITY=$(4) REPORT=$(6).txt POWER_JSON=$(6).json \
    $(BREAKDOWN_PIN) $(LAYOUT_TOOL) -exit -threads $(POWER_BREAKDOWN_THREADS) scripts/power_breakdown.tcl > $(6).log 2>&1

define breakdown_run
$$(POWER_BREAKDOWN_DIR)/$(1)_$(3).txt: $$(POWER_BREAKDOWN_ACTIVITY)_$(3).tcl scripts/power_breakdown.tcl \
  $$(SLICE_NETLIST) $$(TOP_NETLIST) $$(POWER_BREAKDOWN_SLICE_PARASITICS)/$(1).spef \
  $$(POWER_BREAKDOWN_TOP_PARASITICS)/$(1).spef constraints/sge_top.sdc constraints/grade.tcl
	mkdir -p $$(@D)
	rm -f $$@ $$(@:.txt=.json)
	$$(call breakdown_session,$(1),$(2),$(3),$$<,$$(SLICE_NETLIST) $$(TOP_NETLIST),$$(@:.txt=)) \
	  || { grep -h "^FAIL power breakdown:" $$(@:.txt=.log) || { tail -5 $$(@:.txt=.log); \
	  echo "FAIL power breakdown: the $(1) $(3) session stopped, see $$(@:.txt=.log)"; }; rm -f $$@; exit 1; }
	@grep -E "^(libraries|leaf instances|annotated|clock gates|gated tree|unannotated|wrote .* cells)" $$(@:.txt=.log)
endef
$(foreach corner,$(BREAKDOWN_CORNERS),$(foreach window,$(BREAKDOWN_WINDOWS), \
  $(eval $(call breakdown_run,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),$(window)))))

BREAKDOWN_REPORTS = $(foreach corner,TT SS,$(foreach window,$(BREAKDOWN_WINDOWS),$(corner):$(window):$(POWER_BREAKDOWN_DIR)/$(corner)_$(window).txt))
breakdown_summary = $(PYTHON) scripts/power_breakdown.py --idle-power $(1) \
  --slice-def $(POWER_BREAKDOWN_SLICE_DEF) --top-def $(POWER_BREAKDOWN_TOP_DEF) --run "$(POWER_BREAKDOWN_RUN)"

# Tables, register groups and the sum against idle-power
$(POWER_BREAKDOWN_DIR)/summary.json: $(foreach report,$(BREAKDOWN_REPORTS),$(lastword $(subst :, ,$(report)))) \
  $(POWER_BREAKDOWN_IDLE_JSON) $(POWER_BREAKDOWN_SLICE_DEF) $(POWER_BREAKDOWN_TOP_DEF) scripts/power_breakdown.py
	$(call breakdown_summary,$(POWER_BREAKDOWN_IDLE_JSON)) $(foreach report,$(BREAKDOWN_REPORTS),--report $(report)) --summary $@ \
	  > $(POWER_BREAKDOWN_DIR)/summary.txt; status=$$?; cat $(POWER_BREAKDOWN_DIR)/summary.txt; exit $$status

power-breakdown: $(POWER_BREAKDOWN_DIR)/summary.json
	@echo "netlists $(SLICE_NETLIST) (x8) $(TOP_NETLIST)"
	@echo "parasitics $(POWER_BREAKDOWN_SLICE_PARASITICS) $(POWER_BREAKDOWN_TOP_PARASITICS)"
	@grep -E "^(PASS|FAIL)" $(POWER_BREAKDOWN_DIR)/summary.txt

# Bad inputs, made from the real ones. Sessions: the slow corner's cell
# libraries left out, the idle activity without its first gated clock or with
# a pin that the netlist lacks, the slice netlist left out, and one top cell
# on a master that no Liberty holds. Summaries: the slow full-load report
# missing, a number in the typical idle report garbled, that report's
# report_power groups doubled, the top DEF given as the slice's, and
# idle-power's figure 5 % higher. Each must fail with its own message.
BREAKDOWN_SELFTEST = $(POWER_BREAKDOWN_DIR)/selftest
BREAKDOWN_EXPECTED = \
  "no_corner_libraries:missing corner SS: no AO LVT library" \
  "gate_removed:unannotated gated tree: 1 clock gates without" \
  "pin_missing:unannotated gated tree: 0 tree pins .*, 1 annotated pins missing" \
  "no_slice_netlist:unread netlist: u_slice" \
  "unknown_master:no Liberty cell for 1 instances" \
  "no_report:missing corner SS: no full report" \
  "garbled_line:unparsed line" \
  "groups_doubled:the instances of .* sum to" \
  "swapped_def:the slice DEF" \
  "idle_power_high:TT idle .* differs from idle-power"

power-breakdown-selftest: $(POWER_BREAKDOWN_DIR)/summary.json $(POWER_BREAKDOWN_ACTIVITY)_idle.tcl
	rm -rf $(BREAKDOWN_SELFTEST)
	mkdir -p $(BREAKDOWN_SELFTEST)/garbled $(BREAKDOWN_SELFTEST)/doubled

# Bad inputs
	awk '!removed && $$1 == "annotate_gated_clock" { removed = 1; next } { print } END { exit !removed }' \
	  $(POWER_BREAKDOWN_ACTIVITY)_idle.tcl > $(BREAKDOWN_SELFTEST)/gate_removed.tcl
	{ cat $(POWER_BREAKDOWN_ACTIVITY)_idle.tcl; echo "annotate_pin {u_nowhere/Q} 0 0"; } > $(BREAKDOWN_SELFTEST)/pin_missing.tcl
	sed '0,/^ *\(INV\|BUF\)[A-Za-z0-9]*_ASAP7_75t_R /s//  INVx99_ASAP7_75t_R /' $(TOP_NETLIST) > $(BREAKDOWN_SELFTEST)/unknown_master.v
	! cmp -s $(TOP_NETLIST) $(BREAKDOWN_SELFTEST)/unknown_master.v
	awk '!garbled && $$1 == "cell" { $$7 = "n/a"; garbled = 1 } { print }' $(POWER_BREAKDOWN_DIR)/TT_idle.txt \
	  > $(BREAKDOWN_SELFTEST)/garbled/TT_idle.txt
	cp $(POWER_BREAKDOWN_DIR)/TT_idle.json $(BREAKDOWN_SELFTEST)/garbled/TT_idle.json
	ln -sf $(abspath $(POWER_BREAKDOWN_DIR)/TT_idle.txt) $(BREAKDOWN_SELFTEST)/doubled/TT_idle.txt
	$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); \
	  [d[g].update(total=float(sys.argv[3]) * float(d[g]['total'])) for g in ('Sequential', 'Combinational', 'Clock')]; \
	  json.dump(d, open(sys.argv[2], 'w'))" $(POWER_BREAKDOWN_DIR)/TT_idle.json $(BREAKDOWN_SELFTEST)/doubled/TT_idle.json 2
	$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); \
	  [d[g].update(total=float(sys.argv[3]) * float(d[g]['total'])) for g in ('Sequential', 'Combinational', 'Clock')]; \
	  json.dump(d, open(sys.argv[2], 'w'))" $(POWER_BREAKDOWN_IDLE_JSON) $(BREAKDOWN_SELFTEST)/idle_power_high.json 1.05

# Sessions, which stop at their check before the parasitics are read
	$(call breakdown_session,SS,WC,idle,$(POWER_BREAKDOWN_ACTIVITY)_idle.tcl,$(SLICE_NETLIST) $(TOP_NETLIST),$(BREAKDOWN_SELFTEST)/no_corner_libraries,| sed '/_SS_/d'); \
	  echo $$? > $(BREAKDOWN_SELFTEST)/no_corner_libraries.status
	$(call breakdown_session,TT,TC,idle,$(BREAKDOWN_SELFTEST)/gate_removed.tcl,$(SLICE_NETLIST) $(TOP_NETLIST),$(BREAKDOWN_SELFTEST)/gate_removed); \
	  echo $$? > $(BREAKDOWN_SELFTEST)/gate_removed.status
	$(call breakdown_session,TT,TC,idle,$(BREAKDOWN_SELFTEST)/pin_missing.tcl,$(SLICE_NETLIST) $(TOP_NETLIST),$(BREAKDOWN_SELFTEST)/pin_missing); \
	  echo $$? > $(BREAKDOWN_SELFTEST)/pin_missing.status
	$(call breakdown_session,TT,TC,idle,$(POWER_BREAKDOWN_ACTIVITY)_idle.tcl,$(TOP_NETLIST),$(BREAKDOWN_SELFTEST)/no_slice_netlist); \
	  echo $$? > $(BREAKDOWN_SELFTEST)/no_slice_netlist.status
	$(call breakdown_session,TT,TC,idle,$(POWER_BREAKDOWN_ACTIVITY)_idle.tcl,$(SLICE_NETLIST) $(BREAKDOWN_SELFTEST)/unknown_master.v,$(BREAKDOWN_SELFTEST)/unknown_master); \
	  echo $$? > $(BREAKDOWN_SELFTEST)/unknown_master.status

# Summaries
	$(call breakdown_summary,$(POWER_BREAKDOWN_IDLE_JSON)) $(foreach report,$(filter-out SS:full:%,$(BREAKDOWN_REPORTS)),--report $(report)) \
	  --report SS:full:$(BREAKDOWN_SELFTEST)/SS_full.txt > $(BREAKDOWN_SELFTEST)/no_report.log 2>&1; \
	  echo $$? > $(BREAKDOWN_SELFTEST)/no_report.status
	$(call breakdown_summary,$(POWER_BREAKDOWN_IDLE_JSON)) $(foreach report,$(filter-out TT:idle:%,$(BREAKDOWN_REPORTS)),--report $(report)) \
	  --report TT:idle:$(BREAKDOWN_SELFTEST)/garbled/TT_idle.txt > $(BREAKDOWN_SELFTEST)/garbled_line.log 2>&1; \
	  echo $$? > $(BREAKDOWN_SELFTEST)/garbled_line.status
	$(call breakdown_summary,$(POWER_BREAKDOWN_IDLE_JSON)) $(foreach report,$(filter-out TT:idle:%,$(BREAKDOWN_REPORTS)),--report $(report)) \
	  --report TT:idle:$(BREAKDOWN_SELFTEST)/doubled/TT_idle.txt > $(BREAKDOWN_SELFTEST)/groups_doubled.log 2>&1; \
	  echo $$? > $(BREAKDOWN_SELFTEST)/groups_doubled.status
	$(subst --slice-def $(POWER_BREAKDOWN_SLICE_DEF),--slice-def $(POWER_BREAKDOWN_TOP_DEF),$(call breakdown_summary,$(POWER_BREAKDOWN_IDLE_JSON))) \
	  $(foreach report,$(BREAKDOWN_REPORTS),--report $(report)) > $(BREAKDOWN_SELFTEST)/swapped_def.log 2>&1; \
	  echo $$? > $(BREAKDOWN_SELFTEST)/swapped_def.status
	$(call breakdown_summary,$(BREAKDOWN_SELFTEST)/idle_power_high.json) \
	  $(foreach report,$(BREAKDOWN_REPORTS),--report $(report)) > $(BREAKDOWN_SELFTEST)/idle_power_high.log 2>&1; \
	  echo $$? > $(BREAKDOWN_SELFTEST)/idle_power_high.status

# Verdicts
	@status=0; count=0; for case in $(BREAKDOWN_EXPECTED); do \
	  name=$${case%%:*}; log=$(BREAKDOWN_SELFTEST)/$$name.log; count=$$((count + 1)); \
	  if [ "$$(cat $(BREAKDOWN_SELFTEST)/$$name.status)" = 0 ]; then \
	    echo "FAIL power breakdown self-test: $$name passed"; status=1; \
	  elif grep -H -m1 "^FAIL power breakdown: $${case#*:}" $$log; then :; \
	  else echo "FAIL power breakdown self-test: $$name failed for another reason"; tail -3 $$log; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "PASS power breakdown self-test: all $$count bad inputs fail with their own message"; \
	exit $$status

# Targets against release 1.0.2
power-targets: $(POWER_BREAKDOWN_DIR)/summary.json $(POWER_BASELINE)
	$(PYTHON) scripts/power_breakdown.py --summary-in $< --baseline $(POWER_BASELINE)

# The release against itself must miss both idle cuts
power-targets-selftest: $(POWER_BASELINE)
	mkdir -p $(BREAKDOWN_SELFTEST)
	@if $(PYTHON) scripts/power_breakdown.py --summary-in $< --baseline $< > $(BREAKDOWN_SELFTEST)/targets_self.log; then \
	  cat $(BREAKDOWN_SELFTEST)/targets_self.log; echo "FAIL power targets self-test: the release against itself passed"; exit 1; fi
	@cat $(BREAKDOWN_SELFTEST)/targets_self.log
	@grep -q "^FAIL power targets: idle at TT .*(at least 20 % lower)" $(BREAKDOWN_SELFTEST)/targets_self.log \
	  && grep -q "^FAIL power targets: idle at SS .*(at least 30 % lower)" $(BREAKDOWN_SELFTEST)/targets_self.log \
	  || { echo "FAIL power targets self-test: the release did not miss both idle cuts"; exit 1; }
	@echo "PASS power targets self-test: the release against itself misses the 20 % and 30 % idle cuts"
