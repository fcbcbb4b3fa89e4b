# Port timing of a routed level for comparison with its Liberty view:
# input checks, clock-to-output and clock latency, nominal

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)

# The view's own constraints, then the routed wires, so that the output loads
# are timed with them
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)
unset_timing_derate

# Timer settings of the view's own session
if {[info exists ::env(TIMER_SETTINGS)]} {
  source $::env(TIMER_SETTINGS)
}

set report [open $::env(REPORT_OUT) w]

# Clocks and their latency, internal latency of the macros included
set clock_ports {}
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  puts $report "@@ clock [get_name $clock] $sources"
  lappend clock_ports {*}$sources
}
foreach name $clock_ports {
  set port [get_ports $name]
  set slews [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {get_property $port $property}]
  puts $report "@@ clock_port $name $slews"
}
with_output_to_variable text {report_clock_latency -include_internal_latency -digits 4}
puts $report "@@ latency"
puts $report $text

# Inputs
# A timing model times every input from its pin. An input that the constraints
# leave without a delay (scan_en while the layout is built) is timed here from
# the first clock, which changes no check but brings its paths into the report.
# The worst path of each group is the one with the largest margin, because an
# input path has no common clock path. Path delays ignore the clock, so there
# every endpoint is listed, with its clock pin's arrival.
set clock_pins {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set slews [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {get_property $port $property}]
  puts $report "@@ input $name $slews"

  foreach pass {constraints first_clock} {
    set texts {}
    foreach rf {rise fall} {
      foreach side {max min} {
        with_output_to_variable text {
          report_checks -${rf}_from $port -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 4
        }
        if {[string match "*Path Group: path delay*" $text]} {
          with_output_to_variable text {
            report_checks -${rf}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
              -format full_clock_expanded -digits 4
          }
        }
        lappend texts $rf $side $text
      }
    }
    set empty 0
    foreach {rf side text} $texts {
      if {[string match "*No paths found*" $text]} {
        incr empty
      }
    }
    if {$empty < 4 || $pass eq "first_clock"} {
      break
    }
    puts $report "@@ note $name has no input delay and is timed from [get_name [lindex [all_clocks] 0]]"
    set_input_delay 0 -clock [lindex [all_clocks] 0] $port
  }

  foreach {rf side text} $texts {
    puts $report "@@ checks $name $rf $side"
    puts $report $text
    if {![string match "*Path Group: path delay*" $text]} {
      continue
    }
    if {![dict size $clock_pins]} {
      foreach pin [all_registers -clock_pins] {
        dict lappend clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
      }
    }
    foreach {match endpoint} [regexp -all -inline -line {^Endpoint: (\S+)} $text] {
      if {![dict exists $clock_pins $endpoint]} {
        continue
      }
      foreach pin [dict get $clock_pins $endpoint] {
        with_output_to_variable arrival {report_arrival -digits 4 $pin}
        puts $report "@@ clock_pin $endpoint [get_full_name $pin]"
        puts $report $arrival
      }
    }
  }
}

# Outputs, with the load of each
foreach port [all_outputs] {
  set name [get_full_name $port]
  with_output_to_variable arrival {report_arrival -digits 4 $port}
  with_output_to_variable net {report_net -digits 4 [get_nets -of_objects $port]}
  puts $report "@@ output $name"
  puts $report $arrival
  puts $report "@@ net $name"
  puts $report $net
}

puts $report "@@ end"
close $report
