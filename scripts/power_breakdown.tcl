# Standard-cell power of the block by instance, one window at one corner

set corner $::env(CORNER)
set report_path $::env(REPORT)
set thresholds {LVT RVT SLVT}
set families {AO INVBUF OA SEQ SIMPLE}
set physical_masters {^(TAPCELL|FILLER|DECAP)}

proc fail {message} {
  puts "FAIL power breakdown: $message"
  exit 1
}

# Libraries
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  if {![file readable $lib] || [catch {read_liberty $lib} error]} {
    fail "missing corner $corner: Liberty $lib not read"
  }
}
set macro_libs {}
foreach lib $::env(MACRO_LIB_FILES) {
  lappend macro_libs [file rootname [file tail $lib]]
}

# Every threshold of the corner in every family, and no other corner
set loaded {}
foreach lib [get_libs *] {
  set name [get_name $lib]
  if {[regexp {^asap7sc7p5t_([A-Z0-9]+)_([A-Z]+)_([A-Z]+)_} $name -> family threshold lib_corner]} {
    if {$lib_corner ne $corner} {
      fail "missing corner $corner: library $name of corner $lib_corner is read"
    }
    lappend loaded "$family $threshold"
  }
}
foreach threshold $thresholds {
  foreach family $families {
    if {"$family $threshold" ni $loaded} {
      fail "missing corner $corner: no $family $threshold library of the corner is read"
    }
  }
}
puts "libraries corner $corner [llength [get_libs *]]"

# Netlists
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist] || [catch {read_verilog $netlist} error]} {
    fail "unread netlist: $netlist"
  }
}
if {[catch {link_design $::env(TOP)} error]} {
  fail "unread netlist: $::env(TOP) does not link ($error)"
}
set slice_instances $::env(SLICE_INSTANCES)
foreach instance $slice_instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    fail "unread netlist: $instance is not linked to its netlist"
  }
}

# Leaf instances by library
set leaves {}
array set physical {}
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[get_lib_cells -quiet -of_objects $cell] ne ""} {
    lappend leaves $cell
  } elseif {[regexp $physical_masters $master]} {
    incr physical($master)
  } elseif {[regexp {_ASAP7_} $master]} {
    lappend unknown "[get_full_name $cell] ($master)"
  } else {
    fail "unread netlist: [get_full_name $cell] of $master is a black box"
  }
}
if {[llength $unknown] > 0} {
  fail "no Liberty cell for [llength $unknown] instances: [lrange $unknown 0 4]"
}
puts "leaf instances [llength $leaves]"

# Constraints in the library's units, then activities in ns
set ::env(SIGNOFF_MODE) func
source $::env(SDC)
set_cmd_units -time ns

# Activity
set annotated_ports 0
set skipped_ports 0
set annotated_pins 0
set missing_pins {}
array set gated_tree {}
array set gate_roots {}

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

# The gated clock keeps its own activity down through the buffers and
# inverters of its tree to the register clock pins. Otherwise the timer gives
# those pins the free-running clock's activity.
proc annotate_gated_clock {name density duty} {
  set root [get_pins -quiet $name]
  if {$root eq ""} {
    lappend ::missing_pins $name
    return
  }
  set ::gate_roots([get_full_name $root]) 1
  set work [list [list $root $duty]]
  while {[llength $work] > 0} {
    lassign [lindex $work 0] driver level
    set work [lrange $work 1 end]
    set_power_activity -pins $driver -density $density -duty $level
    set ::gated_tree([get_full_name $driver]) $driver
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set_power_activity -pins $load -density $density -duty $level
      set ::gated_tree([get_full_name $load]) $load
      set load_cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -quiet -of_objects $load_cell]
      if {$lib_cell eq ""} {
        continue
      }
      set inverting [get_property $lib_cell is_inverter]
      if {!$inverting && ![get_property $lib_cell is_buffer]} {
        continue
      }
      foreach output [get_pins -of_objects $load_cell -filter "direction == output"] {
        lappend work [list $output [expr {$inverting ? 1.0 - $level : $level}]]
      }
    }
  }
}

source $::env(ACTIVITY)
puts "annotated ports $annotated_ports pins $annotated_pins gated tree pins [array size gated_tree]\
  gate roots [array size gate_roots] window_ns $window_ns"

# Gated trees: every pin with its own activity, every clock gate annotated
set stray 0
foreach {name pin} [array get gated_tree] {
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    incr stray
  }
}
set bare_gates {}
set gate_count 0
foreach cell $leaves {
  if {[regexp {^ICG} [get_property $cell ref_name]]} {
    incr gate_count
    set output [get_full_name [get_pins -of_objects $cell -filter "direction == output"]]
    if {![info exists gate_roots($output)]} {
      lappend bare_gates $output
    }
  }
}
puts "clock gates $gate_count without an annotated tree [llength $bare_gates]"
puts "gated tree pins without their own activity $stray"
puts "annotated pins missing from the netlist [llength $missing_pins]"
if {[llength $bare_gates] > 0} {
  fail "unannotated gated tree: [llength $bare_gates] clock gates without annotate_gated_clock in $::env(ACTIVITY): [lrange $bare_gates 0 4]"
}
if {$stray > 0 || [llength $missing_pins] > 0 || [array size gated_tree] == 0 || $annotated_pins == 0} {
  fail "unannotated gated tree: $stray tree pins without their own activity, [llength $missing_pins] annotated pins\
    missing from the netlist ([lrange $missing_pins 0 4]) in $::env(ACTIVITY)"
}

# Parasitics
foreach instance $slice_instances {
  read_spef -path $instance $::env(SLICE_SPEF)
}
puts "parasitics slice [llength $slice_instances] instances from $::env(SLICE_SPEF)"
read_spef $::env(TOP_SPEF)
puts "parasitics top $::env(TOP_SPEF)"

# Drivers without parasitics must be outputs that drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set dangling 0
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}
puts "unannotated drivers [expr {$dangling + [llength $unannotated]}], of which [llength $unannotated] drive loads"
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] driven nets have no parasitics in $::env(SLICE_SPEF) or $::env(TOP_SPEF):\
    [lrange $unannotated 0 4]"
}

# Register clock pins
array set clock_pin {}
foreach pin [all_registers -clock_pins] {
  set clock_pin([get_full_name [get_cells -of_objects $pin]]) $pin
}

proc clock_names {pin} {
  set names [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $names] == 0} {
    return "-"
  }
  return [join $names ","]
}

# Report
set scene [sta::cmd_scene]
set out [open $report_path w]
puts $out "breakdown $::env(TOP) corner $corner window $::env(WINDOW) window_ns $window_ns"
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  puts $out "library $lib"
}
foreach netlist $::env(NETLISTS) {
  puts $out "netlist $netlist"
}
puts $out "parasitics slice $::env(SLICE_SPEF)"
puts $out "parasitics top $::env(TOP_SPEF)"
puts $out "parasitics unannotated_drivers [expr {$dangling + [llength $unannotated]}] driving_loads [llength $unannotated]"
puts $out "activity $::env(ACTIVITY) ports $annotated_ports pins $annotated_pins\
  gated_tree_pins [array size gated_tree] clock_gates $gate_count"
foreach master [lsort [array names physical]] {
  puts $out "physical $master $physical($master)"
}

set written 0
foreach cell $leaves {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set lib_cell [get_lib_cells -of_objects $cell]
  set level top
  foreach instance $slice_instances {
    if {[string first "$instance/" $name] == 0} {
      set level slice
      break
    }
  }

  # Kind and clock
  set clock "-"
  if {[get_name [get_property $lib_cell library]] in $macro_libs} {
    set kind macro
  } elseif {[regexp {^ICG} $master]} {
    set kind gate
    set clock [clock_names [get_pins -of_objects $cell -filter "direction == output"]]
  } elseif {[info exists clock_pin($name)]} {
    set pin $clock_pin($name)
    set clock [clock_names $pin]
    set kind [expr {[info exists gated_tree([get_full_name $pin])] ? "register_gated" : "register_free"}]
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set clock [clock_names $output]
    if {$clock eq "-"} {
      set kind logic
    } elseif {[info exists gated_tree([get_full_name $output])]} {
      set kind tree_gated
    } else {
      set kind tree_above
    }
  } else {
    set kind logic
  }

  lassign [sta::instance_power $cell $scene] internal switching leakage total
  puts $out [format "cell %s %s %s %s %s %.6e %.6e %.6e %.6e" $level $kind $clock $master $name \
    $internal $switching $leakage $total]
  incr written
}
puts $out "end cells $written"
close $out
puts "wrote $report_path cells $written"

report_power -digits 4
report_power -digits 6 -format json > $::env(POWER_JSON)
