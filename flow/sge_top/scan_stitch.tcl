# Scan stitch of the top's own flops by location after global placement.
# Chains 64 to 66 take the clk flops in three bands from west to east, and
# chain 67 the ring_clk flops, so that no chain mixes the two clocks.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {double($x) / $units}] [expr {double($y) / $units}]]
  switch -- $root {
    clk {lappend core_flops $entry}
    ring_clk {lappend ring_flops $entry}
    default {utl::error FLW 121 "flop [$inst getName] is clocked from '$root'"}
  }
}

# Order within a chain: columns of 20 um, up and down in turn
proc serpentine {flops} {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set column [expr {int($x / 20.0)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain must not end on a synchronizer's first stage, whose output is
# metastable in capture. Move such a flop away from the end.
proc avoid_meta_end {chain} {
  set last [lindex $chain end]
  if {[string match *meta* [[lindex $last 0] getName]] && [llength $chain] > 1} {
    set chain [linsert [lrange $chain 0 end-1] end-1 $last]
  }
  return $chain
}

proc stitch {chain index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach entry $chain {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
      $output connect $previous
    }
  }
  # The port was tied low until now; free it from its tie net
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous
  puts "scan: chain $index with [llength $chain] flops"
}

set core_sorted [lsort -real -index 1 $core_flops]
set count [llength $core_sorted]
for {set band 0} {$band < 3} {incr band} {
  set first [expr {$band * $count / 3}]
  set last [expr {($band + 1) * $count / 3 - 1}]
  stitch [avoid_meta_end [serpentine [lrange $core_sorted $first $last]]] [expr {64 + $band}]
}
stitch [avoid_meta_end [serpentine $ring_flops]] 67
