# Netlist and parasitics of one level, as read by flat_timing.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
write_verilog $::env(NETLIST_OUT)

if {[info exists ::env(SPEF_OUT)]} {
  # Routed levels are extracted. A level that is only placed gets estimates,
  # which need the clocks known and propagated so that clock nets take the
  # clock wire RC.
  set ::clock_tree_built 1
  read_sdc $::env(SDC_IN)
  set_propagated_clock [all_clocks]
  source $::env(LAYER_RC)
  switch $::env(PARASITICS) {
    extract {
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $::env(SPEF_OUT)
    }
    estimate {
      estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
    }
    default {
      error "flat_views: PARASITICS is '$::env(PARASITICS)', expected extract or estimate"
    }
  }
  if {![file exists $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
    error "flat_views: no parasitics written to $::env(SPEF_OUT)"
  }
}
