# Scan chains reordered by clock leaf after the tree
#
# Stitched by location alone, neighbours on a chain often hang on branches of
# the tree that part near its root. Their shift paths then carry the whole
# late-early derate spread of a 600 ps tree at the fast corner, and hold
# repair paid for it with about 20,000 buffers. Each chain keeps its flops,
# but runs through them leaf by leaf, so that neighbours mostly share a leaf
# buffer.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Flops of a chain in order from its scan_in port, through any buffers that
# placement put on the way; the buffers are collected in ::scan_chain_buffers
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next ""
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {$next ne ""} {
      lappend flops $next
      set net [[$next findITerm QN] getNet]
      continue
    }
    # Through a buffer that leads on to the chain
    set found 0
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      if {[chain_continues $output]} {
        lappend ::scan_chain_buffers $buffer
        set net $output
        set found 1
        break
      }
    }
    if {!$found} {
      break
    }
  }
  return $flops
}

# Whether a net reaches an SI pin or a scan_out port through buffers alone
proc chain_continues {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] && [chain_continues [[[$iterm getInst] findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# Serpentine over points {item x y}: columns of the given width, up and down in turn
proc serpentine_order {points width} {
  set keyed {}
  foreach point $points {
    lassign $point item x y
    set column [expr {int($x / $width)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc reorder_chain {index} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set flops [chain_flops $index]
  if {[llength $flops] == 0} {
    utl::error FLW 132 "scan_reorder: chain $index has no flops"
  }

  # Flops by leaf net, and each leaf's centre
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend centres [list $leaf [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]]
  }

  # Leaves in a serpentine over the chain's band, flops in one within each leaf
  set ordered {}
  foreach leaf [serpentine_order $centres 20.0] {
    set points {}
    foreach inst [dict get $leaves $leaf] {
      lassign [$inst getLocation] x y
      lappend points [list $inst [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    lappend ordered {*}[serpentine_order $points 5.0]
  }

  # A synchronizer's first stage never ends a chain
  if {[string match *meta* [[lindex $ordered end] getName]] && [llength $ordered] > 1} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
  }

  # Stitch in the new order
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $scan_out disconnect
  $scan_out connect $previous
  puts "scan_reorder: chain $index, [llength $ordered] flops on [dict size $leaves] leaves"
  if {[llength $ordered] != [llength $flops]} {
    utl::error FLW 131 "scan_reorder: chain $index lost flops"
  }
}

set ::scan_chain_buffers {}
foreach index {64 65 66 67} {
  reorder_chain $index
}

# Buffers of the old order that now drive nothing
set removed 0
set remaining $::scan_chain_buffers
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach buffer $remaining {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    } else {
      lappend kept $buffer
    }
  }
  set remaining $kept
}
puts "scan_reorder: $removed of [llength $::scan_chain_buffers] chain buffers removed; new wires are repaired below"
repair_design
