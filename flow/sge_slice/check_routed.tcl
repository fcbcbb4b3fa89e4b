# Gate checks of a routed level at one corner

set failed 0
proc verdict {name figure pass} {
  if {$pass} {
    set word PASS
  } else {
    set word FAIL
    incr ::failed
  }
  puts "check $name $figure $word"
}

# Lists at most five names after a failed check
proc list_first {label names} {
  foreach name [lrange $names 0 4] {
    puts "  $label $name"
  }
  if {[llength $names] > 5} {
    puts "  $label ... [expr {[llength $names] - 5}] more"
  }
}

set work_dir $::env(CHECK_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $work_dir

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set design [$block getName]
puts "== routed checks of $design, corner $corner, mode $::env(SIGNOFF_MODE), grade $::env(SGE_GRADE)"

# Placement legality
set placement_report $work_dir/${design}_${corner}_placement.rpt
file delete -force $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  puts "  placement $message"
  set placement_faults 0
  if {[file exists $placement_report]} {
    set stream [open $placement_report]
    set placement_faults [regexp -all {"sources":} [read $stream]]
    close $stream
  }
  verdict placement [expr {$placement_faults > 0 ? $placement_faults : "error"}] 0
} else {
  verdict placement 0 1
}

# Blocks and macros
# Every block instance must be fixed, inside the die and clear of the others.
# The die is the bound, as for sign-off: a macro may reach past the last row
# into the die's margin, as the slice's stacked columns do by 24 nm.
set core [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED}} {
    lappend macro_faults "$name:status_$status"
  }
  set box [$inst getBBox]
  set overshoot [tcl::mathfunc::max 0 [expr {[$core xMin] - [$box xMin]}] [expr {[$core yMin] - [$box yMin]}] \
    [expr {[$box xMax] - [$core xMax]}] [expr {[$box yMax] - [$core yMax]}]]
  if {$overshoot > 0} {
    lappend macro_faults "$name:outside_die_by_[format %g [expr {double($overshoot) / $dbu}]]um"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName]:overlaps_[[lindex $macros $j] getName]"
    }
  }
}
puts "  macros [llength $macros] block instances"
verdict macros [llength $macro_faults] [expr {[llength $macro_faults] == 0}]
foreach fault $macro_faults {
  puts "  macro $fault"
}

# Supply pins
# A power pin must sit on a POWER net and a ground pin on a GROUND net, and
# that net must carry special wiring.
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL" || $net eq ""} {
      lappend supply_faults "$pin:open"
    } elseif {[$net getSigType] ne $type} {
      lappend supply_faults "$pin:on_[$net getName]"
    } elseif {[llength [$net getSWires]] == 0} {
      lappend supply_faults "$pin:[$net getName]_has_no_wiring"
    }
  }
}
verdict supply [llength $supply_faults] [expr {[llength $supply_faults] == 0}]
list_first supply $supply_faults

# Supply grid shapes
# A level fed from bumps above it has no supply terminals, so the grid is
# checked without them. Each supply net that falls apart counts once.
set grid_faults {}
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  set name [$net getName]
  if {[catch {check_power_grid -net $name -dont_require_terminals \
                -error_file $work_dir/${design}_${corner}_grid_$name.rpt} message]} {
    lappend grid_faults "$name:$message"
  }
}
verdict supply_grid [llength $grid_faults] [expr {[llength $grid_faults] == 0 && $supply_nets > 0}]
list_first grid $grid_faults

# Signal nets without wiring
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
    lappend unrouted [$net getName]
  }
}
puts "  nets $signal_nets signal nets with two or more pins"
verdict unrouted_nets [llength $unrouted] [expr {[llength $unrouted] == 0 && $signal_nets > 0}]
list_first unrouted $unrouted

# Router markers from the route stage
foreach report $::env(DRC_REPORT) {
  set stage report
  regexp {^[0-9]*_?([a-z0-9]+)} [file tail $report] -> stage
  if {![file exists $report]} {
    puts "  drc $report is missing"
    verdict drc_$stage missing 0
    continue
  }
  set stream [open $report]
  set markers [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  verdict drc_$stage $markers [expr {$markers == 0}]
}

# Router markers on this database, after the fill stage's ECO
# The flow writes no marker report after the route stage, so the database
# is checked again here.
set drc_final $work_dir/${design}_${corner}_drc_final.rpt
file delete -force $drc_final
if {[catch {drt::check_drc -output_file $drc_final} message]} {
  puts "  drc_final $message"
  verdict drc_final error 0
} elseif {![file exists $drc_final]} {
  verdict drc_final no_report 0
} else {
  set stream [open $drc_final]
  set markers [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  verdict drc_final $markers [expr {$markers == 0}]
}

# Constraints
# A query that matches nothing only warns, so the warnings that reading the
# SDC raises are caught and counted. Other warnings are shown, not counted.
set ::clock_tree_built 1
utl::redirectStringBegin
set sdc_error [catch {read_sdc $::env(SDC_IN)} sdc_message]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
set sdc_misses [regexp -all -line -nocase {^\[WARNING [A-Z]+-[0-9]+\] .*(not found|no objects|matche[sd] nothing|is empty)} $sdc_log]
if {$sdc_error} {
  puts "  sdc $sdc_message"
  verdict sdc_unmatched error 0
} else {
  verdict sdc_unmatched $sdc_misses [expr {$sdc_misses == 0}]
}
set_propagated_clock [all_clocks]

utl::redirectStringBegin
set setup_error [catch {check_setup -verbose -unconstrained_endpoints} setup_message]
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log
if {$setup_error} {
  puts "  unconstrained $setup_message"
  verdict unconstrained_endpoints error 0
} else {
  set unconstrained 0
  foreach {line count} [regexp -all -inline {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_log] {
    incr unconstrained $count
  }
  if {$unconstrained == 0 && [regexp -nocase {warning|unconstrained} $setup_log]} {
    set unconstrained unparsed
  }
  verdict unconstrained_endpoints $unconstrained [expr {$unconstrained eq "0"}]
}

# Extracted wires
source $::env(LAYER_RC)
set parasitics $work_dir/${design}_${corner}.spef
if {[catch {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $parasitics
  read_spef $parasitics
} message]} {
  puts "  extraction $message"
  verdict extraction error 0
  set extracted 0
} else {
  verdict extraction done 1
  set extracted 1
}

# Worst slack
# Timing on estimated wires would not be the routed level's, so it fails
# without extraction, and so does a level without a timed path.
foreach {name side} {setup_wns -max hold_wns -min} {
  if {!$extracted} {
    verdict $name no_parasitics 0
    continue
  }
  set slack [worst_slack $side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    verdict $name no_path 0
  } else {
    verdict $name [format %.1f $slack] [expr {$slack >= 0}]
  }
}

puts "routed: $failed failed"
exit [expr {$failed > 0}]
