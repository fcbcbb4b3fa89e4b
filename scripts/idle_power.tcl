# Standard-cell power of the block over one window of the workload

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Constraints in the library's units, then activities in ns
set ::env(SIGNOFF_MODE) func
source $::env(SDC)
set_cmd_units -time ns

# Parasitics
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  foreach instance $::env(SLICE_INSTANCES) {
    read_spef -path $instance $::env(SLICE_SPEF)
  }
  puts "parasitics slice [llength $::env(SLICE_INSTANCES)] instances from $::env(SLICE_SPEF)"
} else {
  puts "parasitics slice none"
}
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  puts "parasitics top $::env(TOP_SPEF)"
} else {
  puts "parasitics top none"
}

# Activity
set annotated_pins 0
set annotated_ports 0
set skipped_ports 0
set missing_pins {}

proc annotate_port {name density duty} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    incr ::skipped_ports
    return
  }
  set_power_activity -input_ports $port -density $density -duty $duty
  incr ::annotated_ports
}

proc annotate_pin {name density duty} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend ::missing_pins $name
    return
  }
  set_power_activity -pins $pin -density $density -duty $duty
  incr ::annotated_pins
}

# A gated clock net is given its own activity down to the register clock pins.
# Left alone, the timer gives every pin of a clock network the activity of the
# free-running clock, which would show the idle trees as running.
set gated_tree_pins {}
proc annotate_gated_clock {name density duty} {
  set root [get_pins -quiet $name]
  if {$root eq ""} {
    lappend ::missing_pins $name
    return
  }
  set work [list [list $root $duty]]
  while {[llength $work] > 0} {
    lassign [lindex $work 0] driver level
    set work [lrange $work 1 end]
    set_power_activity -pins $driver -density $density -duty $level
    lappend ::gated_tree_pins $driver
    set net [get_nets -of_objects $driver]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set_power_activity -pins $load -density $density -duty $level
      lappend ::gated_tree_pins $load
      set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $load]]
      if {$cell eq ""} {
        continue
      }
      set inverting [get_property $cell is_inverter]
      if {![get_property $cell is_buffer] && !$inverting} {
        continue
      }
      set next_level [expr {$inverting ? 1.0 - $level : $level}]
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        lappend work [list $output $next_level]
      }
    }
  }
}

source $::env(ACTIVITY)
puts "annotated ports $annotated_ports pins $annotated_pins gated tree pins [llength $gated_tree_pins] window_ns $window_ns"
puts "ports in the dump that are not block inputs $skipped_ports"

# Every pin of a gated tree must still carry its own activity after propagation
set stray 0
foreach pin $gated_tree_pins {
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    incr stray
  }
}
puts "gated tree pins without their own activity $stray"

# Register clock pins by the source of their activity
array set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set origin [lindex [get_property $pin activity] 2]
  if {[info exists clock_pins($origin)]} {
    incr clock_pins($origin)
  } else {
    set clock_pins($origin) 1
  }
}
foreach origin [lsort [array names clock_pins]] {
  puts "register clock pins $origin $clock_pins($origin)"
}
report_activity_annotation
puts "annotated pins missing from the netlist [llength $missing_pins] [lrange $missing_pins 0 4]"
if {$annotated_pins == 0 || [llength $gated_tree_pins] == 0 || $stray > 0 || [llength $missing_pins] > 0} {
  puts "FAIL idle power: activity not applied as written in $::env(ACTIVITY)"
  exit 1
}

# Power at the typical corner
report_power -digits 4
report_power -digits 6 -format json > $::env(POWER_JSON)
