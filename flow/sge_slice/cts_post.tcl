# After the tree: SRAM clocks, port budgets and timing repair

set block [ord::get_db_block]

# Gated tree below the root gate
set root_gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set root_gate $inst
  }
}
if {$root_gate eq ""} {
  error "cts_post: no root clock gate"
}
set pending [list [[$root_gate findITerm GCLK] getNet]]
set leaf_nets {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set leaf_nets [$net getName] $net
    }
  }
}
puts "cts_post: [dict size $leaf_nets] leaf nets under [$root_gate getName]"

# SRAM clocks beside the nearest leaf buffer
# Each SRAM clock pin gets a buffer beside the leaf buffer closest to it,
# fed from the same net, so that it is clocked with the registers around it
# without loading their leaf.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::slice_macro_clock_pins {
  lassign $entry inst_name pin_name
  set macro [$block findInst $inst_name]
  lassign [[$macro findITerm $pin_name] getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {name net} $leaf_nets {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  # A leaf buffer is sized for its registers and misses the 60 ps clock
  # transition on an SRAM pin (25 fF), so each pin gets a BUFx12f of the
  # same threshold.
  set input_net [[$best findITerm A] getNet]
  regsub {^BUF[^_]*_} [[$best getMaster] getName] {BUFx12f_} master_name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${inst_name}_${pin_name}_buffer"]
  set net [odb::dbNet_create $block "${inst_name}_$pin_name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  [$macro findITerm $pin_name] connect $net

  # Row space just off the pins
  set orientation [$macro getOrient]
  set box [$macro getBBox]
  if {$orientation eq "MY"} {
    set buffer_x [expr {[$box xMax] + 3 * $dbu}]
  } else {
    set buffer_x [expr {[$box xMin] - 3 * $dbu}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: %s/%s clocked beside %s, %.1f um away" $inst_name $pin_name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
