# Abstract of a level: LEF and the Liberty view of one corner
#
# Each corner is written in a session of its own, because with several corners
# loaded every view takes the slow clock-to-output. The constraints are read
# without driving cells, which write_timing_model would count into every arc.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)

# A routed level is timed with its built tree and extracted wires
if {[info exists ::env(RCX_RULES)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_IN)
  set_propagated_clock [all_clocks]
  source $::env(LAYER_RC)
  set parasitics [file rootname $::env(DESIGN_DB)]_$::env(VIEW_CORNER).spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $parasitics
  read_spef $parasitics
} else {
  read_sdc $::env(SDC_IN)
  source $::env(LAYER_RC)
  estimate_parasitics -placement
}

# The views are nominal: the top applies the grade's derates once, to the
# slice's arcs as to its own cells. A view written under the derates would be
# derated a second time there, which put the slice's tree 40 ps later at the
# top than it stands.
unset_timing_derate

# Gates whose inputs carry one signal are timed with those inputs one at a
# time, as the sign-off's timer does. Left switching together, they were judged
# differently here than in the routed timing, and hold arcs came out long.
if {[info exists ::env(TIMER_SETTINGS)]} {
  source $::env(TIMER_SETTINGS)
}

set top $::env(LEVEL_TOP)
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${top}_$corner $::env(ABSTRACT_DIR)/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$top.lef
}
