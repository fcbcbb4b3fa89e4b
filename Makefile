# Rodezite-SGE: models, testbench, synthesis, layout and sign-off

SHELL := /bin/bash

include tools/flow.mk
include tools/checks.mk
include tools/equiv.mk
include tools/power.mk
include tools/flat.mk
include tools/routed.mk

.PHONY: all model bench ci signoff clean mutant-proofs own-checks top-wells wells-selftest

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

# Every own check beside sign-off, the top's scan shift and the summed drop
# included; ir-sum reads the reports that make signoff writes
own-checks: checks flat-timing idle-power ir-sum top-wells

# Everything that CI runs on a landing
ci:
	bash scripts/ci.sh

# Full sign-off of every level, slice first
signoff:
	signoff run signoff/sge_slice.toml
	signoff run signoff/sge_top.toml

clean:
	rm -rf build/*
