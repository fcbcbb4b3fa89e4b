# Grade factors of each corner and grade, and the grade script's stops, in laypnr

FLOW_HOME   ?= /opt/orfs/flow
LAYOUT_TOOL ?= /usr/local/bin/laypnr
GRADE_DIR   ?= build/grade
REPORT_DIR  ?= build/reports

.PHONY: grade-report grade-selftest

# Libraries of one corner, from the flow's own lists (expanded only in recipes)
GRADE_FLOW = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/sge_slice/config.mk
GRADE_LIBS = $(shell $(GRADE_FLOW) print-$(1) | sed -n 's/^[A-Z_]*: //p')

# $(call grade_session,LIBRARIES,GRADE,SCRIPT,LOG): one session, whose exit
# code ends the log
define grade_session
LIB_FILES="$(1)" SGE_GRADE=$(2) GRADE_SCRIPT=$(3) GRADE_PROBE=$(GRADE_DIR)/probe.v \
  $(PIN_CPUS) $(LAYOUT_TOOL) -exit -threads 1 scripts/grade_report.tcl > $(4) 2>&1; \
  echo "exit_code $$?" >> $(4)
endef

$(GRADE_DIR)/probe.v:
	mkdir -p $(@D)
	printf '%s\n' 'module grade_probe (input clk, input d, output q);' '  assign q = d;' 'endmodule' > $@

# Factors
# Each session loads one corner's cells with the SRAM views, as the flow's
# timing sessions do, and must print exactly one grade line for that corner.
grade-report: $(GRADE_DIR)/probe.v constraints/grade.tcl scripts/grade_report.tcl
	mkdir -p $(REPORT_DIR)
	@macros="$(call GRADE_LIBS,ADDITIONAL_LIBS)"; \
	test -n "$$macros" || { echo "FAIL grade report: no SRAM views from the flow"; exit 1; }; \
	rm -f $(REPORT_DIR)/grade.txt; \
	for pair in SS:WC TT:TC FF:BC; do \
	  corner=$${pair%%:*}; \
	  libs="$$($(GRADE_FLOW) print-$${pair#*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z_]*: //p')"; \
	  test -n "$$libs" || { echo "FAIL grade report: no $$corner libraries from the flow"; exit 1; }; \
	  for grade in eol fresh; do \
	    log=$(GRADE_DIR)/$${corner}_$$grade.log; \
	    $(call grade_session,$$libs $$macros,$$grade,constraints/grade.tcl,$$log); \
	    grep -qx "exit_code 0" $$log || { tail -3 $$log; echo "FAIL grade report: $$corner $$grade stopped"; exit 1; }; \
	    test "$$(grep -c '^grade: ' $$log)" = 1 && grep -q "^grade: $$grade at $$corner, " $$log \
	      || { echo "FAIL grade report: $$log has no single grade line for $$grade at $$corner"; exit 1; }; \
	    grep "^grade: " $$log >> $(REPORT_DIR)/grade.txt; \
	  done; \
	done
	cat $(REPORT_DIR)/grade.txt

# Bad inputs
# Copies of the grade script with one factor loosened: aging 0.98 and a clock
# spread of 0.97 at SS end of life, and 4% OCV at FF fresh. A library that is
# neither a kit corner, a block view nor an SRAM view, and SRAM views without
# any cells, must stop the real script. Each case must end with its own error.
GRADE_FOREIGN_LIB = $(GRADE_DIR)/foreign_cells.lib

$(GRADE_DIR)/aging_098.tcl: constraints/grade.tcl
	mkdir -p $(@D)
	sed 's/set grade_aging 1.07$$/set grade_aging 0.98/' $< > $@
	! cmp -s $< $@
$(GRADE_DIR)/spread_097.tcl: constraints/grade.tcl
	mkdir -p $(@D)
	sed 's/set grade_clock_spread 1.03$$/set grade_clock_spread 0.97/' $< > $@
	! cmp -s $< $@
$(GRADE_DIR)/ocv_004.tcl: constraints/grade.tcl
	mkdir -p $(@D)
	sed 's/set grade_ocv 0.05$$/set grade_ocv 0.04/' $< > $@
	! cmp -s $< $@

$(GRADE_FOREIGN_LIB):
	mkdir -p $(@D)
	printf '%s\n' 'library (foreign_cells) {' '  delay_model : table_lookup;' '  time_unit : "1ps";' \
	  '  voltage_unit : "1V";' '  current_unit : "1mA";' '  capacitive_load_unit (1, ff);' \
	  '  cell (FOREIGN_BUF) {' '    area : 1.0;' '    pin (A) { direction : input; capacitance : 1.0; }' \
	  '    pin (Y) { direction : output; function : "A"; }' '  }' '}' > $@

# $(call grade_stop,CASE,LIBRARIES,GRADE,SCRIPT,MESSAGE)
define grade_stop
	@log=$(GRADE_DIR)/stop_$(1).log; \
	$(call grade_session,$(2),$(3),$(4),$$log); \
	if grep -qx "exit_code 0" $$log; then \
	  grep "^grade: " $$log; echo "FAIL grade self-test: $(1) ran through"; exit 1; fi; \
	grep -q "$(5)" $$log || { tail -3 $$log; echo "FAIL grade self-test: $(1) stopped for another reason"; exit 1; }; \
	echo "$(1): $$(grep -o 'grade: .*' $$log)"
endef

grade-selftest: grade-report $(GRADE_DIR)/aging_098.tcl $(GRADE_DIR)/spread_097.tcl $(GRADE_DIR)/ocv_004.tcl $(GRADE_FOREIGN_LIB)
	$(call grade_stop,aging_098,$(call GRADE_LIBS,WC_NLDM_LIB_FILES) $(call GRADE_LIBS,ADDITIONAL_LIBS),eol,$(GRADE_DIR)/aging_098.tcl,would loosen the 5% OCV)
	$(call grade_stop,spread_097,$(call GRADE_LIBS,WC_NLDM_LIB_FILES) $(call GRADE_LIBS,ADDITIONAL_LIBS),eol,$(GRADE_DIR)/spread_097.tcl,would loosen the 5% OCV)
	$(call grade_stop,ocv_004,$(call GRADE_LIBS,BC_NLDM_LIB_FILES) $(call GRADE_LIBS,ADDITIONAL_LIBS),fresh,$(GRADE_DIR)/ocv_004.tcl,would loosen the 5% OCV)
	$(call grade_stop,foreign_library,$(call GRADE_LIBS,WC_NLDM_LIB_FILES) $(GRADE_FOREIGN_LIB),eol,constraints/grade.tcl,library foreign_cells is neither)
	$(call grade_stop,sram_views_only,$(call GRADE_LIBS,ADDITIONAL_LIBS),eol,constraints/grade.tcl,no ASAP7 standard-cell library is loaded)
	@echo "PASS grade self-test: loosened aging, clock spread and OCV, a foreign library and SRAM views alone each stop the grade"
