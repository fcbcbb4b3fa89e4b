# After the tree: port budgets against the built tree, then timing repair
#
# The tree builder balances the top's registers against the slices' clock
# pins with each slice's own tree latency from its timing view, so the
# registers that face a slice are clocked with its port registers. The port
# budgets count from the mean register arrival, so the constraints are read
# again once the tree stands.

source [file join [file dirname [info script]] scan_reorder.tcl]

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
