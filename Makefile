# Rodezite-SGE: models, testbench, synthesis, layout and sign-off

SHELL := /bin/bash

include tools/flow.mk
include tools/checks.mk
include tools/equiv.mk
include tools/power.mk
include tools/flat.mk
include tools/routed.mk
include tools/slice_monitor.mk

.PHONY: all model bench ci signoff clean mutant-proofs own-checks top-wells wells-selftest port-match port-match-selftest power-sources-check power-sources-selftest \
  slice-utilization slice-utilization-selftest cell-breakdown cell-breakdown-selftest

all: slice-final slice-abstract top-final

# Protocol models (outside CI)
model:
	bash model/run.sh

# Testbench on the RTL at both levels
bench:
	signoff run signoff/sge_top.toml --only lock,design,bench --out build/signoff/bench_top
	signoff run signoff/sge_slice.toml --only lock,design,bench --out build/signoff/bench_slice

# Proofs that two surviving mutants of the top's draw change no result
mutant-proofs:
	bash tests/mutants/run.sh

# Every n-well of the merged top GDS, slices included, reaches a tap; the
# bad input drops slice 7's taps
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
top-wells: build/topflow/final.gds
	$(KLAYOUT_PYTHON) scripts/check_wells.py --gds $<

wells-selftest: build/topflow/final.gds
	@if $(KLAYOUT_PYTHON) scripts/check_wells.py --gds $< --drop-taps 398.4 219.24 525.84 327.24; then \
	  echo "FAIL wells self-test: a slice without taps passed"; exit 1; fi
	@echo "PASS wells self-test: a slice without taps fails"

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

# Every own check beside sign-off, the top's scan shift and the summed drop
# included; ir-sum reads the reports that make signoff writes
own-checks: checks flat-timing port-match idle-power ir-sum top-wells

# Everything that CI runs on a landing
ci:
	bash scripts/ci.sh

# Full sign-off of every level, slice first
signoff:
	signoff run signoff/sge_slice.toml
	signoff run signoff/sge_top.toml

clean:
	rm -rf build/*
