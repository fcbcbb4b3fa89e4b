# Equivalence of each level's last layout netlist with the RTL, after tools/flow.mk

EQUIV_MK := $(lastword $(MAKEFILE_LIST))

ifndef slice_RESULTS
include $(dir $(EQUIV_MK))flow.mk
endif

EQUIV_DIR     ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_CPUS    ?= 0-$(shell expr $(EQUIV_THREADS) - 1)
EQUIV_BUDGET  ?= 600
EQUIV_TOOL    ?= eqcheck
SYNTH_TOOL    ?= gatesyn
LAYOUT_TOOL   ?= /usr/local/bin/laypnr

EQUIV_PIN = taskset -c $(EQUIV_CPUS)

# Slow-corner cells and macros, as synthesis reads them
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT,$(foreach group,INVBUF SIMPLE AO OA, \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_128x64,$(EQUIV_LIB_DIR)/$(macro).lib)

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach item,$(1),'$(item)')))

# The RTL ties scan_out low and the layout drives it from the chains, so the
# port is taken off the reference and turned into a wire in the netlist copy.
EQUIV_DROP_SCAN_OUT = perl -0pe 's{\A(.*?\);)}{my $$h = $$1; $$h =~ s/,\s*scan_out\b(?=\s*[,)])//; \
  $$h =~ s/\(\s*scan_out\s*,\s*/(/; $$h}se; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m'

# Bad netlist: the first AO21 gets its A1 and B nets swapped
EQUIV_SWAP_GATE = perl -0pe 's/(AO21x\d_ASAP7_75t_[LR] \S+ \(\.A1\()([^)]*)(\),\s*\.A2\([^)]*\),\s*\.B\()([^)]*)\)/$$1$$4$$3$$2)/'

# $(call equiv_run,FOLDER): runs the job in FOLDER, leaves exit_code and seconds
# The checker refuses paths through a symbolic link, and build/ is one.
define equiv_run
	cd "$$(readlink -f $(1))" && rm -f eqcheck.log report.json exit_code seconds && start=$$(date +%s) && \
	{ timeout $$(( $(EQUIV_BUDGET) + 120 )) $(EQUIV_PIN) $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  echo $$? > exit_code; } && echo $$(( $$(date +%s) - start )) > seconds
endef

# $(call equiv_verdict,FOLDER,NAME): one line; fails unless the exit code is 0
define equiv_verdict
	@status=$$(cat $(1)/exit_code); seconds=$$(cat $(1)/seconds); \
	verdict=$$(sed -n 's/.*\] Verdict: //p' $(1)/eqcheck.out | tail -1); \
	stages=$$(grep -q "ladder left out" $(1)/eqcheck.out && echo ", stages not read"); \
	if [ "$$status" = 0 ] && [ -n "$$verdict" ]; then \
	  echo "PASS $(2): exit 0 in $$seconds s$$stages, $$verdict"; \
	else \
	  echo "FAIL $(2): exit $$status in $$seconds s$$stages, $${verdict:-no verdict} (see $(1)/eqcheck.out)"; exit 1; \
	fi
endef

define level_equiv
$(1)_EQUIV = $(EQUIV_DIR)/$(1)

# Netlist of the layout, without supply-only cells and without scan_out
$$($(1)_EQUIV)/layout.v: $$($(1)_EQUIV_DB) scripts/write_logic_netlist.tcl
	mkdir -p $$(@D)
	DESIGN_DB=$$< NETLIST_OUT=$$@ $(EQUIV_PIN) $(LAYOUT_TOOL) -exit -threads $(EQUIV_THREADS) \
	  scripts/write_logic_netlist.tcl > $$(@D)/layout.log 2>&1 || { tail -5 $$(@D)/layout.log; rm -f $$@; exit 1; }

$$($(1)_EQUIV)/in/netlist.v: $$($(1)_EQUIV)/layout.v
	mkdir -p $$(@D)
	$$(EQUIV_DROP_SCAN_OUT) $$< > $$@
	grep -q "^ *wire .*scan_out;" $$@ || { echo "FAIL $(1)-equiv: scan_out not found in $$<"; rm -f $$@; exit 1; }

# Reference: the RTL as word-level cells, the slices as boxes at the top
$$($(1)_EQUIV)/in/ref.v: $$($(1)_RTL) $$(foreach dir,$$($(1)_LIBDIRS),$$(wildcard $$(dir)/*.sv))
	mkdir -p $$(@D)
	$(EQUIV_PIN) $(SYNTH_TOOL) ref --top $$($(1)_TOP) $$(foreach lib,$(EQUIV_LIBS),--lib $$(lib)) \
	  $$(foreach box,$$($(1)_BLACKBOXES),--blackbox $$(box)) $$(foreach dir,$$($(1)_LIBDIRS),-y $$(dir)) +libext+.sv \
	  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $$($(1)_EQUIV)/findings.txt -o $$@ $$($(1)_RTL) \
	  > $$($(1)_EQUIV)/ref.log 2>&1 || { tail -10 $$($(1)_EQUIV)/ref.log; rm -f $$@; exit 1; }

# Inner stages of the flow's synthesis, which guide the search. They are
# only hints, so a synthesis that differs from the flow's costs time, not
# soundness.
$$($(1)_EQUIV)/in/stages/hints.lec: $$($(1)_RTL) $$(foreach dir,$$($(1)_LIBDIRS),$$(wildcard $$(dir)/*.sv)) \
  $$($(1)_SDC) constraints/grade.tcl tools/synth.tcl tools/equiv/synth_stages.tcl $$($(1)_LIBS)
	rm -rf $$(@D) $$($(1)_EQUIV)/synth
	mkdir -p $$($(1)_EQUIV)/synth
	$(EQUIV_PIN) $(SYNTH_TOOL) tools/equiv/synth_stages.tcl $$(@D) -top $$($(1)_TOP) -netlist $$($(1)_EQUIV)/synth/$$($(1)_TOP).v \
	  -sdc $$($(1)_SDC) -threads $(EQUIV_THREADS) -reports $$($(1)_EQUIV)/synth \
	  $$(foreach dir,$$($(1)_LIBDIRS),-libdir $$(dir)) $$(foreach box,$$($(1)_BLACKBOXES),-blackbox $$(box)) \
	  $$(foreach lib,$$($(1)_LIBS),-lib $$(lib)) $$($(1)_RTL) > $$($(1)_EQUIV)/synth/synth.log 2>&1 \
	  || { tail -10 $$($(1)_EQUIV)/synth/synth.log; rm -rf $$(@D); exit 1; }
	@if cmp -s $$($(1)_EQUIV)/synth/$$($(1)_TOP).v $$($(1)_NETLIST); then \
	  echo "stages: synthesis equal to $$($(1)_NETLIST)"; \
	else echo "stages: synthesis differs from $$($(1)_NETLIST), hints may guide less"; fi

# Job, with the level's own libraries copied beside the netlist. Several
# clocks need the control rule off, so glitches and crossings go unchecked.
$$($(1)_EQUIV)/job.yaml: tools/equiv/job.yaml $(EQUIV_MK) $$($(1)_LIBS)
	mkdir -p $$(@D)/in
	$$(if $$($(1)_LIBS),cp $$($(1)_LIBS) $$(@D)/in/)
	sed -e "s|'TOP'|'$$($(1)_TOP)'|" \
	  -e "s|\[LIBERTY\]|[$$(call equiv_list,$$(addprefix in/,$$(notdir $$($(1)_LIBS))) $(EQUIV_LIBS))]|" \
	  -e "s|\[CLOCKS\]|[$$(call equiv_list,$$($(1)_EQUIV_CLOCKS))]|" \
	  -e "s|GOLDEN_X|$$($(1)_EQUIV_GOLDEN_X)|" -e "s|THREADS|$(EQUIV_THREADS)|" -e "s|BUDGET|$(EQUIV_BUDGET)|" \
	  $$< > $$@
	$$(if $$(word 2,$$($(1)_EQUIV_CLOCKS)),echo "control_rule: off" >> $$@)

$(1)_EQUIV_INPUTS = $$($(1)_EQUIV)/job.yaml $$($(1)_EQUIV)/in/ref.v $$($(1)_EQUIV)/in/netlist.v \
  $$($(1)_EQUIV)/in/stages/hints.lec

.PHONY: $(1)-equiv $(1)-equiv-selftest
$(1)-equiv: $$($(1)_EQUIV_INPUTS)
	$$(call equiv_run,$$($(1)_EQUIV))
	$$(call equiv_verdict,$$($(1)_EQUIV),$(1)-equiv)

# Bad input: the same job on the netlist with one gate's inputs swapped,
# which has to end as not equivalent (exit 1)
$(1)-equiv-selftest: $$($(1)_EQUIV_INPUTS)
	rm -rf $$($(1)_EQUIV)_bad
	mkdir -p $$($(1)_EQUIV)_bad
	cp -r $$($(1)_EQUIV)/job.yaml $$($(1)_EQUIV)/in $$($(1)_EQUIV)_bad/
	$$(EQUIV_SWAP_GATE) $$($(1)_EQUIV)/in/netlist.v > $$($(1)_EQUIV)_bad/in/netlist.v
	@diff $$($(1)_EQUIV)/in/netlist.v $$($(1)_EQUIV)_bad/in/netlist.v | grep "^>" | head -3 \
	  || { echo "FAIL $(1)-equiv self-test: no AO21 gate to swap"; exit 1; }
	$$(call equiv_run,$$($(1)_EQUIV)_bad)
	@status=$$$$(cat $$($(1)_EQUIV)_bad/exit_code); \
	if [ "$$$$status" = 1 ]; then \
	  echo "PASS $(1)-equiv self-test: the swapped gate is found, exit 1 in $$$$(cat $$($(1)_EQUIV)_bad/seconds) s"; \
	else \
	  echo "FAIL $(1)-equiv self-test: exit $$$$status on the swapped gate, not 1 (see $$($(1)_EQUIV)_bad/eqcheck.out)"; exit 1; \
	fi
endef

# Slice: the routed and filled database
# The outstanding queue reads its 13-entry store with a 4-bit index, which is
# x past the end in the RTL. An x of the reference may therefore take any
# value here. Under golden_x free the slice stays open at 150 s.
slice_EQUIV_DB       ?= $(slice_RESULTS)/6_final.odb
slice_EQUIV_CLOCKS    = clk
slice_EQUIV_GOLDEN_X  = dont_care

# Top: as far as its layout goes, with the slices compared at their pins
top_EQUIV_DB         ?= $(top_RESULTS)/6_final.odb
top_EQUIV_CLOCKS      = clk ring_clk
top_EQUIV_GOLDEN_X    = free

$(eval $(call level_equiv,slice))
$(eval $(call level_equiv,top))
