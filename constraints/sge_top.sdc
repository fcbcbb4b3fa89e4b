# sge_top timing constraints, in ps and fF
#
# The mode comes from SIGNOFF_MODE (func or shift). Without it, as in synthesis
# and layout, the func clocks are used with scan_en left free, so that shift
# paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} else {
  set top_mode flow
}
if {$top_mode ni {func shift flow}} {
  error "sge_top.sdc: unknown mode '$top_mode'"
}

# Core clock
set top_period 952
if {$top_mode eq "shift"} {
  set top_period 10000
}
create_clock -name clk -period $top_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
# ring_clk has no phase relation to clk. Every path between the two is bounded
# below, one crossing at a time, and no clock group is declared.
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

source constraints/grade.tcl

# Scan enable
# In layout, scan_en is left free and untimed. It is constant in both sign-off
# modes, and the repair for slew still gives it a buffer tree.
if {$top_mode eq "func"} {
  # Functional mode holds scan enable low, which selects D on every scan flop
  # and leaves the clock gates to their functional enables.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$top_mode eq "shift"} {
  # Shift mode holds scan enable high, which selects SI on every scan flop and
  # holds every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load
# Every input, the two clocks included, is driven by a BUFx4 of the tile.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Router link
# The tile router takes 380 ps of the period on each side.
set router_inputs [get_ports {router_rx_tvalid router_rx_tdata* router_rx_tlast router_tx_tready}]
set router_outputs [get_ports {router_rx_tready router_tx_tvalid router_tx_tdata* router_tx_tlast}]
set_input_delay {*}$core_outside -max 380 $router_inputs
set_input_delay {*}$core_outside -min 0 $router_inputs
set_output_delay {*}$core_outside -max 380 $router_outputs
set_output_delay {*}$core_outside -min 0 $router_outputs

# Weight-gradient link
# The weight-update unit abuts the east edge and takes 340 ps on each side.
set wgrad_inputs [get_ports wgrad_tready]
set wgrad_outputs [get_ports {wgrad_tvalid wgrad_tdata* wgrad_tkeep* wgrad_tlast}]
set_input_delay {*}$core_outside -max 340 $wgrad_inputs
set_input_delay {*}$core_outside -min 0 $wgrad_inputs
set_output_delay {*}$core_outside -max 340 $wgrad_outputs
set_output_delay {*}$core_outside -min 0 $wgrad_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan
# Chains 0 to 63 pass straight to the slices and 64 to 66 shift on clk. Chain
# 67 holds the ring node's registers and shifts on ring_clk. The tester takes
# 40% of the period on each side, in every mode.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 67} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports {scan_in[67]}]
set ring_scan_out [get_ports {scan_out[67]}]
set core_scan_budget [expr {0.4 * $top_period}]
set ring_scan_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max $ring_scan_budget $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max $ring_scan_budget $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Synchronizer first stages
# Every synchronizer is an sge_sync, whose first stage is the register meta.
set sync_inputs [get_pins -regexp {.*\.meta[^/]*/D}]

# Asynchronous resets
# rst_n and ring_rst_n are asynchronous at the pins and each enters a two-flop
# synchronizer. They are bounded from the pin to its first stage, and the hold
# check is dropped because the pin has no timing relation to either clock.
# Their input delay counts from the clock edge itself, not from the mean
# register arrival, so that the bound covers the wire and buffers alone.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n] -to $sync_inputs
set_false_path -hold -from [get_ports rst_n]
set_max_delay 600 -ignore_clock_latency -from [get_ports ring_rst_n] -to $sync_inputs
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# Each crossing between clk and ring_clk is bounded to one core period without
# clock latency, so that its wire stays short, and its hold check is dropped
# because the two clocks have no phase relation. The bound is far below the two
# destination cycles that a synchronizer takes.
set ring_regs [all_registers -clock ring_clk -cells]
set core_regs [all_registers -clock clk -cells]

# Levels from the ring domain into the core domain's synchronizers: the access
# request and the ring's reset terms.
set_max_delay 952 -ignore_clock_latency -from $ring_regs -to $sync_inputs
set_false_path -hold -from $ring_regs -to $sync_inputs

# Levels from the core domain into the ring domain's synchronizers: the
# acknowledge and the core reset.
set_max_delay 952 -ignore_clock_latency -from $core_regs -to $sync_inputs
set_false_path -hold -from $core_regs -to $sync_inputs

# The request fields are copied into the core half once the synchronized
# request is seen, and they stay still while the request is high.
set request_fields [get_pins -regexp {u_ring\.u_handshake_core\.reg_(write|addr|wdata)[^/]*/D}]
set_max_delay 952 -ignore_clock_latency -from $ring_regs -to $request_fields
set_false_path -hold -from $ring_regs -to $request_fields

# Read data is copied into the ring half once the synchronized acknowledge is
# seen, and the core half holds it while acknowledge is high.
set read_result [get_pins -regexp {u_ring\.u_handshake_ring\.read_result[^/]*/D}]
set_max_delay 952 -ignore_clock_latency -from $core_regs -to $read_result
set_false_path -hold -from $core_regs -to $read_result
