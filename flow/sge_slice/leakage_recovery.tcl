# LVT cells to their RVT twins wherever timing allows, on the routed database

namespace eval leakage {
  variable db [ord::get_db]
  variable block [ord::get_db_block]
  variable floors {}
  variable kept {}
}

# The twins share their LEF geometry and differ only in the threshold
# implant, so a swap needs no new routing.
proc leakage::twin {inst flavor} {
  variable db
  regsub {_[LR]$} [[$inst getMaster] getName] _$flavor name
  return [$db findMaster $name]
}

proc leakage::swap {insts flavor} {
  foreach inst $insts {
    $inst swapMaster [twin $inst $flavor]
  }
}

proc leakage::report {label} {
  variable block
  set counts {L 0 R 0}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
        && [regexp {_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  puts [format "leakage_recovery: %s: %d LVT and %d RVT cells, setup %.2f ps, hold %.2f ps" $label \
    [dict get $counts L] [dict get $counts R] [sta::worst_slack -max] [sta::worst_slack -min]]
  foreach corner [sta::corners] {
    puts "leakage_recovery: $label, power at [$corner name]"
    report_power -corner [$corner name]
  }
}

proc leakage::timing_holds {} {
  variable floors
  expr {[sta::worst_slack -max] >= [dict get $floors setup]
    && [sta::worst_slack -min] >= [dict get $floors hold]
    && [sta::max_slew_check_slack] >= [dict get $floors slew]
    && [sta::max_capacitance_violation_count] <= [dict get $floors capacitance]}
}

# Swaps a group, and on a miss takes it back and tries each half, so that
# only the cells that break timing on their own stay LVT
proc leakage::attempt {insts} {
  variable kept
  swap $insts R
  if {[timing_holds]} {
    return [llength $insts]
  }
  swap $insts L
  if {[llength $insts] == 1} {
    lappend kept [lindex $insts 0]
    return 0
  }
  set half [expr {[llength $insts] / 2}]
  return [expr {[attempt [lrange $insts 0 [expr {$half - 1}]]] + [attempt [lrange $insts $half end]]}]
}

set leakage_start [clock seconds]

# Timing as the sign-off reads it
# The layout tool's own extraction read the top's slice-to-spine paths 12 ps
# better than the sign-off's extraction on run T19, so the stage extracts as
# the sign-off does, in OpenROAD from the written DEF with the platform's via
# resistances, which the technology LEF leaves out. Swaps move no wire, so
# one extraction serves them all. The level's constraints are read again, so
# that each port budget counts from a reference picked on the routed tree.
set leakage_dir $::env(RESULTS_DIR)/leakage_recovery
file mkdir $leakage_dir
write_def $leakage_dir/routed.def

set leakage_script [open $leakage_dir/extract.tcl w]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
  puts $leakage_script "read_lef $lef"
}
puts $leakage_script "read_def $leakage_dir/routed.def"
set leakage_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $leakage_rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
    puts $leakage_script "\[\[ord::get_db_tech\] findLayer $cut\] setResistance [expr {$kohms * 1000.0}]"
  }
}
close $leakage_rc
puts $leakage_script "define_process_corner -ext_model_index 0 X"
puts $leakage_script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $leakage_script "write_spef $leakage_dir/routed.spef"
close $leakage_script

set leakage_extractor [auto_execok openroad]
if {$leakage_extractor eq ""} {
  error "leakage_recovery: OpenROAD is not on PATH, so the routed design cannot be extracted"
}
exec {*}$leakage_extractor -no_init -no_splash -threads 1 -exit $leakage_dir/extract.tcl > $leakage_dir/extract.log 2>@1
read_spef $leakage_dir/routed.spef

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
leakage::report before

# Floors
# Setup keeps 5 ps at SS end of life. After the stage the sign-off read
# +5.29 ps on the slice (run S7, stage +5.02 ps) and +4.91 ps on the top
# (run T21, stage +5.16 ps), and flat timing read the slice's worst inner
# path 0.1 ps below the slice's own sign-off (run R5).
# Hold keeps the 10 ps of HOLD_SLACK_MARGIN, which this stage is not given.
# Slews keep 5 ps below their limits. A floor that the design already misses
# is lowered to where it stands, so that no check gets worse.
dict set ::leakage::floors setup [expr {min(5.0, [sta::worst_slack -max])}]
dict set ::leakage::floors hold [expr {min(10.0, [sta::worst_slack -min])}]
dict set ::leakage::floors slew [expr {min(5.0, [sta::max_slew_check_slack])}]
dict set ::leakage::floors capacitance [sta::max_capacitance_violation_count]

# Boundary paths
# A path that crosses a level boundary is closed against a budget at each
# end, and flat timing reads it worse than either level does. On runs S6 and
# T20, where both levels had swapped down to their 5 ps floors, flat timing
# read -30.2 ps from u_issue.ctrl_start into slice 0, whose port register
# clocks 144 ps before the top's. Cells on such paths keep their threshold:
# those between the level's data ports and its first or last registers, and
# at the top those that drive or take a pin of a hardened block.
set leakage_sources [all_inputs -no_clocks]
set leakage_sinks [all_outputs]
if {[info exists ::env(LEAKAGE_BOUNDARY_BLOCKS)]} {
  foreach master $::env(LEAKAGE_BOUNDARY_BLOCKS) {
    set blocks [get_cells -quiet -filter "ref_name == $master" *]
    if {[llength $blocks] == 0} {
      error "leakage_recovery: no instance of $master"
    }
    set leakage_sources [concat $leakage_sources [get_pins -of_objects $blocks -filter "direction == output"]]
    set leakage_sinks [concat $leakage_sinks [get_pins -of_objects $blocks -filter "direction == input"]]
  }
}
set leakage_boundary [dict create]
foreach cell [concat [get_fanout -from $leakage_sources -only_cells -flat] [get_fanin -to $leakage_sinks -only_cells -flat]] {
  dict set leakage_boundary [get_full_name $cell] 1
}
puts "leakage_recovery: [dict size $leakage_boundary] cells on paths across the level's boundary"

# Candidates
# Clock buffers, inverters and gates keep their cells, so the tree keeps
# its balance. A register may change, since only its clock pin is on the
# tree. Synchronizer first stages stay LVT, because an RVT flop resolves
# metastability more slowly.
set candidates {}
foreach inst [$::leakage::block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
      || ![string match *_ASAP7_75t_L [[$inst getMaster] getName]]
      || [leakage::twin $inst R] eq "NULL" || [$inst isDoNotTouch]
      || [regexp {(^|[./])meta(\[[0-9]+\])?($|[$/])} [$inst getName]]} {
    continue
  }
  set on_tree 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"
        && ([$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK")} {
      set on_tree 1
    }
  }
  if {$on_tree} {
    continue
  }
  set slack 1e30
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} {
    error "leakage_recovery: the timer has no instance [$inst getName]"
  }
  if {[dict exists $leakage_boundary [get_full_name $cell]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  lappend candidates [list $inst $slack]
}
puts "leakage_recovery: [llength $candidates] LVT cells off the clock tree and the boundary paths"

# Swap by slack
# Cells are taken from the most slack down, in groups that double after a
# group that passes and halve after one that had to be split.
set ordered [lmap entry [lsort -real -decreasing -index 1 $candidates] {lindex $entry 0}]
set swapped 0
set group 64
set index 0
while {$index < [llength $ordered]} {
  set insts [lrange $ordered $index [expr {$index + $group - 1}]]
  incr index [llength $insts]
  set passed [leakage::attempt $insts]
  incr swapped $passed
  if {$passed == [llength $insts]} {
    set group [expr {min(2 * $group, 1024)}]
  } else {
    set group [expr {max($group / 2, 1)}]
  }
}

leakage::report after
puts [format "leakage_recovery: %d cells to RVT, %d kept LVT by timing, %d s" $swapped \
  [llength $::leakage::kept] [expr {[clock seconds] - $leakage_start}]]
