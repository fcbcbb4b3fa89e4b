# Slice pin plan
#
# The port edge faces the spine, which is north in the R0 slice. Requester
# ports lie over the requester region and owner ports over the owner region, so
# that each port register sits right under its pin. Scan pins are on the far
# (south) edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# Region edges from the macro columns
# The columns are placed by the macro script, which runs later, so the same
# split is computed here from the column rule it uses.
source [file join [file dirname [info script]] columns.tcl]
lassign [slice_columns $block] requester_column inner_column outer_column
set requester_left [lindex $requester_column 1]
set requester_right [lindex $inner_column 0]
set owner_left [lindex $inner_column 1]
set owner_right [lindex $outer_column 0]

# Requester ports
set_io_pin_constraint -region top:[format %.2f $requester_left]-[format %.2f [expr {$requester_right - 2}]] \
  -pin_names {req_out_* gather_in_* grad_* ctrl_start ctrl_issue_en ctrl_entries* ctrl_rows* status_ready}

# Owner ports
set_io_pin_constraint -region top:[format %.2f [expr {$owner_left + 2}]]-[format %.2f $owner_right] \
  -pin_names {req_in_* gather_out_* ctrl_drain status_acc_idle}

# Root ports beside the clock
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region top:[format %.2f [expr {$middle - 6}]]-[format %.2f [expr {$middle + 6}]] \
  -pin_names {rst_n ctrl_clock_en scan_en}
place_pin -pin_name clk -layer M5 -location [list $middle [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.024 0.2} -force_to_die_boundary

# Scan pins on the far edge
set_io_pin_constraint -region bottom:* -pin_names {scan_in* scan_out*}
