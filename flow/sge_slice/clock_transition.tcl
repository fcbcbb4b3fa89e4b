# Clock-path transition on the routed database
#
# The constraints limit transition on clock paths more tightly than on data.
# The timer's limit check, and the repair that follows it, read only the
# design-wide limit, so this stage reads every pin of the clock networks
# against the clock-path limit itself. It runs after leakage recovery and
# times on the parasitics that that stage extracted as the sign-off does.
# The driver of each pin over the limit goes to its LVT twin, which has the
# same layout but the threshold implant, so no wire moves. A pin still over
# the limit after that, or one whose driver has no faster twin, stops the
# layout with an error.
#
# CLOCK_TRANSITION_REPAIR=0 reads and judges without swapping.

namespace eval clock_transition {
  variable db [ord::get_db]
}

proc clock_transition::limit {} {
  if {![info exists ::grade_clock_transition]
      || ![string is double -strict $::grade_clock_transition]} {
    error "clock_transition: the constraints give no clock-path transition limit"
  }
  return $::grade_clock_transition
}

# Every pin of a clock network with its larger transition, worst first
proc clock_transition::pins {} {
  set rows {}
  foreach pin [get_pins *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "clock_transition: no transition at [get_full_name $pin]"
    }
    lappend rows [list $pin [expr {max($rise, $fall)}]]
  }
  if {![llength $rows]} {
    error "clock_transition: the timer finds no pin on a clock network"
  }
  return [lsort -real -decreasing -index 1 $rows]
}

proc clock_transition::report {label rows limit} {
  set over 0
  foreach row $rows {
    if {[lindex $row 1] > $limit} {
      incr over
    }
  }
  puts [format "clock_transition: %s: %d clock pins, %d over the clock-path limit of %.1f ps" \
    $label [llength $rows] $over $limit]
  foreach row [lrange $rows 0 4] {
    lassign $row pin slew
    puts [format "clock_transition:   %-60s %6.2f ps" [get_full_name $pin] $slew]
  }
  return $over
}

# The LVT twin of a driver, or NULL where it has none
proc clock_transition::twin {inst} {
  variable db
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L twin_name]} {
    return NULL
  }
  return [$db findMaster $twin_name]
}

set clock_transition_limit [clock_transition::limit]
set clock_transition_rows [clock_transition::pins]
set clock_transition_over [clock_transition::report before $clock_transition_rows $clock_transition_limit]

if {$clock_transition_over && (![info exists ::env(CLOCK_TRANSITION_REPAIR)] || $::env(CLOCK_TRANSITION_REPAIR))} {
  set clock_transition_swapped {}
  foreach row $clock_transition_rows {
    lassign $row pin slew
    if {$slew <= $clock_transition_limit} {
      break
    }
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "clock_transition: [get_full_name $pin] has [llength $drivers] driving cell pins, so its driver cannot be swapped"
    }
    set inst [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
    if {[$inst getName] in $clock_transition_swapped} {
      continue
    }
    set twin [clock_transition::twin $inst]
    if {$twin eq "NULL"} {
      error [format "clock_transition: %s is at %.2f ps and its driver %s (%s) has no LVT twin" \
        [get_full_name $pin] $slew [$inst getName] [[$inst getMaster] getName]]
    }
    puts [format "clock_transition: %s at %.2f ps: %s from %s to %s" [get_full_name $pin] $slew \
      [$inst getName] [[$inst getMaster] getName] [$twin getName]]
    $inst swapMaster $twin
    lappend clock_transition_swapped [$inst getName]
  }
  set clock_transition_rows [clock_transition::pins]
  set clock_transition_over [clock_transition::report after $clock_transition_rows $clock_transition_limit]
}

if {$clock_transition_over} {
  error "clock_transition: $clock_transition_over clock pins stay over the clock-path limit"
}
