# Power of the top's clock tree above the gates on one stage's database
#
# The tree above the gates toggles on every edge, idle or not, so its power
# needs no activity file. Buffers and inverters are followed from the clock
# port down to the first cell that is neither: a clock gate, a register or a
# slice's clock pin. Without SPEF_IN the wires are estimated from placement.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_IN)]} {
  read_spef $::env(SPEF_IN)
} else {
  source $::env(LAYER_RC)
  estimate_parasitics -placement
}

# Tree cells and the sinks they reach
set block [ord::get_db_block]
set port [$block findBTerm $::env(CLOCK_PORT)]
if {$port eq "NULL"} {
  puts "FAIL clock tree power: no port $::env(CLOCK_PORT)"
  exit 1
}
set queue [list [$port getNet]]
set tree {}
array set sinks {gate 0 register 0 block 0}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend tree [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } elseif {[regexp {^ICG} [$master getName]]} {
      incr sinks(gate)
    } elseif {[$master isBlock]} {
      incr sinks(block)
    } else {
      incr sinks(register)
    }
  }
}

# Power at the corner of the libraries read
set scene [sta::cmd_scene]
set internal 0.0
set switching 0.0
set leakage 0.0
foreach name $tree {
  lassign [sta::instance_power [get_cells $name] $scene] cell_internal cell_switching cell_leakage
  set internal [expr {$internal + $cell_internal}]
  set switching [expr {$switching + $cell_switching}]
  set leakage [expr {$leakage + $cell_leakage}]
}
puts [format "tree_above cells %d gates %d registers %d blocks %d internal %.4f switching %.4f leakage %.4f total %.4f mW" \
  [llength $tree] $sinks(gate) $sinks(register) $sinks(block) \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  [expr {($internal + $switching + $leakage) * 1e3}]]
