# Abstract of a placed level: LEF and the Liberty view of one corner
#
# Each corner is written in a session of its own, because with several corners
# loaded every view takes the slow clock-to-output. The constraints are read
# without driving cells, which write_timing_model would count into every arc.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC_IN)
source $::env(LAYER_RC)
estimate_parasitics -placement

set top $::env(LEVEL_TOP)
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${top}_$corner $::env(ABSTRACT_DIR)/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$top.lef
}
