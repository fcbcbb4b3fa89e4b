# Constraints of one mode as the routed level reads them

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF_IN)

set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

# Derates are left out, as in the Liberty views, because the grade depends on
# the corner that the reader loads
unset_timing_derate
write_sdc $::env(SDC_OUT)
