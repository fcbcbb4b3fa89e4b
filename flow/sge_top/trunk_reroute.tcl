# Clock trunks routed again where they leave M6 and M7
#
# The tree's non-default rule doubles the spacing of its trunk nets. Where a
# trunk on M6 crosses a strap pair of the spine, the via stacks down to the
# rails leave no M6 track at that spacing, and the router steps the wire over
# on M5 at each pair. Such nets lose the rule and are routed again; with the
# default spacing they pass between the stacks on M6.

proc trunks_off_layers {def_file} {
  set failing {}
  foreach clock {clk ring_clk} {
    catch {exec [auto_execok python3] $::env(CLOCK_LAYERS_CHECK) --def $def_file \
      --layers M6 M7 --clock $clock} report
    if {![regexp -line {^(PASS|FAIL): } $report]} {
      error "trunk_reroute: no verdict from the clock layer check:\n$report"
    }
    foreach line [split $report \n] {
      if {[regexp {^(\S+)\s.*\sFAIL } $line -> net]} {
        lappend failing $net
      }
    }
  }
  return $failing
}

set trunk_def $::env(RESULTS_DIR)/5_3_trunks.def
write_def $trunk_def
set failing [trunks_off_layers $trunk_def]
puts "trunk_reroute: [llength $failing] trunk nets off M6 and M7 $failing"

# A net can still jog on M5 after one new route, since the other wires stand
# as the first attempt left them. On layout T22 one such net, routed once more
# on the finished database, kept to M6 and M7, so each net gets three tries.
set block [ord::get_db_block]
for {set attempt 1} {$attempt <= 3 && [llength $failing]} {incr attempt} {
  foreach name $failing {
    set net [$block findNet $name]
    $net setNonDefaultRule NULL
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

  write_def $trunk_def
  set failing [trunks_off_layers $trunk_def]
  puts "trunk_reroute: [llength $failing] trunk nets off M6 and M7 after routing attempt $attempt $failing"
}
file delete $trunk_def
