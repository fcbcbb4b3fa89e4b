# Timing, area and threshold mix of a placed database, at one grade

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC_IN)
source $::env(LAYER_RC)
estimate_parasitics -placement

puts "== grade $::env(SGE_GRADE), placed, ideal clocks"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

# Threshold mix of standard cells
set counts [dict create LVT 0 RVT 0 SLVT 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} {
    continue
  }
  incr total
  switch -glob $master {
    *_75t_SL { dict incr counts SLVT }
    *_75t_L  { dict incr counts LVT }
    *_75t_R  { dict incr counts RVT }
  }
}
dict for {vt count} $counts {
  puts [format "cells %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}

report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2
