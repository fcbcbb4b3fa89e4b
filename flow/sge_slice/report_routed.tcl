# Timing, limits and area of a routed database, at one corner and grade

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
source $::env(LAYER_RC)
set parasitics [file rootname $::env(DESIGN_DB)]_$::env(VIEW_CORNER).spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
read_spef $parasitics

puts "== grade $::env(SGE_GRADE), mode $::env(SIGNOFF_MODE), corner $::env(VIEW_CORNER), routed"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap}
