# sge_slice timing constraints, in ps and fF
#
# The mode comes from SIGNOFF_MODE (func or shift). Without it, as in synthesis
# and layout, the func clock is used with scan_en left free, so that shift paths
# get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set slice_mode $::env(SIGNOFF_MODE)
} else {
  set slice_mode flow
}
if {$slice_mode ni {func shift flow}} {
  error "sge_slice.sdc: unknown mode '$slice_mode'"
}

# Core clock
set slice_period 952
if {$slice_mode eq "shift"} {
  set slice_period 10000
}
create_clock -name clk -period $slice_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/grade.tcl

# Scan enable
if {$slice_mode eq "func"} {
  # Functional mode holds scan enable low, which selects D on every scan flop
  # and leaves the root clock gate to its functional enable.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$slice_mode eq "shift"} {
  # Shift mode holds scan enable high, which selects SI on every scan flop and
  # holds the root clock gate open.
  set_case_analysis 1 [get_ports scan_en]
}

# Port groups
set slice_inputs [get_ports {rst_n scan_in* req_in_* gather_in_* grad_credit ctrl_*}]
set slice_outputs [all_outputs]

# Drive and load
# The views of the slice are written without the driving cell, because
# write_timing_model would count it into every arc.
if {![info exists ::env(SLICE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $slice_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
}
set_load 4 $slice_outputs

# Port budgets
# Every slice port has a register at both ends, in the slice and in the top
# (crossbar stage, issue and status registers), placed beside the port edge on
# both sides. The period is split 60/40 in favour of the top side, which also
# carries its clock-to-output, the slice-to-top clock mismatch (matched within
# 30 ps) and the spine wiring. That leaves the slice 952 - 571 - 30 = 351 ps
# from a pin to its port register, or from a port register to a pin, which is a
# clock-to-output or setup, an input or output buffer and up to about 120 um of
# wire. The same shares hold in shift mode at 10 ns. The hold side assumes
# nothing of the top: data may change right at the mean clock arrival.
source /opt/signoff/sdc.tcl
set slice_outside [at_mean_arrival clk]
set slice_budget [expr {0.60 * $slice_period}]
set_input_delay {*}$slice_outside -max $slice_budget $slice_inputs
set_input_delay {*}$slice_outside -min 0 $slice_inputs
set_output_delay {*}$slice_outside -max $slice_budget $slice_outputs
set_output_delay {*}$slice_outside -min 0 $slice_outputs

# Scan enable budget
# It only changes between shift and capture, so the flow times its buffer tree
# from the clock edge instead of the port budget. Sign-off holds it constant in
# func and gives it the shift budget in shift.
set slice_scan_enable_budget $slice_budget
if {$slice_mode eq "flow"} {
  set slice_scan_enable_budget 0
}
set_input_delay {*}$slice_outside -max $slice_scan_enable_budget [get_ports scan_en]
set_input_delay {*}$slice_outside -min 0 [get_ports scan_en]
