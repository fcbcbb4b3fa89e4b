# Flat timing of the top with every slice copy, one corner and grade a session
#
# Inputs come from the environment: LIB_FILES (one corner, SRAM views too),
# NETLISTS, TOP, TOP_SPEF, SLICE_SPEF (the slice at this corner), read for
# each of SLICE_INSTANCES, SDC_IN, VIEW_CORNER, SGE_GRADE, SIGNOFF_MODE and
# TIMER_SETTINGS (optional).
# CLOCK_CHECK=1 adds insertion, skew and clock-path transition, and
# LINK_CHECK=1 the link margins.
# The limits in ps default to the specification's and can be set by
# SETUP_LIMIT, HOLD_LIMIT, INSERTION_LIMIT and SKEW_LIMIT.

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc judge {item value limit sense} {
  set met [expr {$sense eq "min" ? $value >= $limit : $value <= $limit}]
  set word [expr {$met ? "PASS" : "FAIL"}]
  set relation [expr {$sense eq "min" ? ">=" : "<="}]
  puts [format "%s %s %.1f ps (limit %s %s)" $word $item $value $relation $limit]
  if {!$met} {
    incr ::failures
  }
}

proc level_of {name} {
  foreach instance $::slices {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

set ::failures 0
set ::slices $::env(SLICE_INSTANCES)
set setup_limit [env_or SETUP_LIMIT 0]
set hold_limit [env_or HOLD_LIMIT 0]
set insertion_limit [env_or INSERTION_LIMIT 650]
set skew_limit [env_or SKEW_LIMIT 120]

# Libraries of one corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Netlists
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Parasitics
# The top's file ends at each slice pin and each slice file starts there, so
# the timer joins the two halves of every net that crosses the boundary.
read_spef $::env(TOP_SPEF)
foreach instance $::slices {
  read_spef -path $instance $::env(SLICE_SPEF)
}

# Constraints
# The clock tree is built at both levels, so the port budgets count from the
# mean arrival over the registers of both levels. The top timed alone takes
# the mean over its own registers, so port paths can differ by a few ps.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

# Timer settings that make this run read delays as the sign-off does
if {[info exists ::env(TIMER_SETTINGS)]} {
  source $::env(TIMER_SETTINGS)
}

# A load set after the parasitics is timed wrongly until they are read again,
# so the top's file is read once more for the output ports.
read_spef $::env(TOP_SPEF)

puts "run corner $::env(VIEW_CORNER) grade $::env(SGE_GRADE) mode $::env(SIGNOFF_MODE)"

# Annotation
# Every driver with a load must have parasitics. A net without loads (unused
# SRAM read bits) has none in the slice's file and is listed apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    puts "unannotated_unknown $name"
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {[llength $net]} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads]} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "unannotated_driver $name"
    }
  } else {
    incr dangling
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "flat_timing: the annotation report has no count of unannotated drivers"
}
puts "unannotated_drivers $unannotated"
puts "dangling_drivers $dangling"
if {$unannotated} {
  puts "FAIL annotation $unannotated drivers with loads have no parasitics"
  incr ::failures
} else {
  puts "PASS annotation"
}

# Clocked registers
# A register that no clock reaches is untimed, which would flatter the slack.
set unclocked 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "unclocked_pin [get_full_name $pin]"
    }
  }
}
puts "unclocked_registers $unclocked"
if {$unclocked} {
  puts "FAIL clocks $unclocked register clock pins have no clock"
  incr ::failures
} else {
  puts "PASS clocks"
}

# Setup and hold
# The eight copies repeat each slice path, so the listing shows the worst five
# endpoints that differ in more than their copy.
foreach {side item limit} [list max setup $setup_limit min hold $hold_limit] {
  set paths [find_timing_paths -path_delay $side -group_path_count 60 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "flat_timing: no $item path found"
  }
  set worst [get_property [lindex $paths 0] slack]
  puts [format "%s_wns %.1f" $item $worst]
  puts [format "%s_tns %.1f" $item [total_negative_slack -$side]]
  set shown {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set level [level_of $end]
    set key [expr {$level eq "top" ? $end : [string range $end [string length $level] end]}]
    if {$key in $shown} {
      continue
    }
    lappend shown $key
    puts [format "%s_path %.1f %s %s -> %s" $item [get_property $path slack] $level $start $end]
    if {[llength $shown] == 5} {
      break
    }
  }

  # Worst path across a slice boundary, for either direction and between slices
  set boundary [get_pins [lmap instance $::slices {string cat $instance "/*"}]]
  set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $crossing]} {
    error "flat_timing: no $item path crosses a slice boundary"
  }
  set path [lindex $crossing 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%s_crossing %.1f %s -> %s" $item [get_property $path slack] $start $end]

  # Worst path with both ends inside one slice, which the slice's own
  # sign-off must bound
  set inside_worst {}
  foreach instance $::slices {
    set cells [get_cells $instance/*]
    set paths [find_timing_paths -path_delay $side -from $cells -to $cells -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "flat_timing: no $item path inside $instance"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![llength $inside_worst] || $slack < [lindex $inside_worst 0]} {
      set inside_worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  lassign $inside_worst slack start end
  puts [format "%s_inside %.1f %s -> %s" $item $slack $start $end]

  judge ${item}_wns $worst $limit min
}

# Clock insertion and skew
# Late arrival at every clock sink, derates included: each register clock pin
# and each SRAM clock pin. The SRAMs are clocked from their own buffers beside
# the leaf buffers, so their pins are also reported apart. Clock gates are not
# sinks here and are left out.
if {[env_or CLOCK_CHECK 0]} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set register_arrivals {}
    set macro_arrivals {}
    set levels {}
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
      set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
      if {[regexp {^fake(ram|regfile)} $cell]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "flat_timing: no arrival at [get_full_name $pin]"
      }
      lappend register_arrivals $arrival
      lappend arrivals $arrival
      dict lappend levels [level_of [get_full_name $pin]] $arrival
    }

    # SRAM clock pins
    # all_registers gives only clock pins with a clock-to-output arc, which
    # leaves out the register files' write clocks, so the macros' clock pins
    # are taken from the macros themselves.
    foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
      foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
          continue
        }
        if {$name ni [lmap clock_object [get_property $pin clocks] {get_name $clock_object}]} {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
          error "flat_timing: no arrival at [get_full_name $pin]"
        }
        lappend macro_arrivals $arrival
        lappend arrivals $arrival
        dict lappend levels [level_of [get_full_name $pin]] $arrival
      }
    }
    if {![llength $register_arrivals]} {
      error "flat_timing: clock $name reaches no register"
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts [format "register_clock_pins %s %d min %.1f max %.1f" $name [llength $register_arrivals] \
      [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
    if {[llength $macro_arrivals]} {
      puts [format "macro_clock_pins %s %d min %.1f max %.1f" $name [llength $macro_arrivals] \
        [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    } else {
      puts "macro_clock_pins $name 0"
    }
    dict for {level values} $levels {
      puts [format "level %s %s %d min %.1f max %.1f" $name $level [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts "sinks $name [llength $arrivals]"
    puts [format "insertion_max %s %.1f" $name $latest]
    puts [format "insertion_min %s %.1f" $name $earliest]
    puts [format "skew %s %.1f" $name [expr {$latest - $earliest}]]
    judge "insertion_max $name" $latest $insertion_limit max
    judge "skew $name" [expr {$latest - $earliest}] $skew_limit max
  }

  # Slice clock pins
  foreach instance $::slices {
    set pin [get_pins $instance/clk]
    puts [format "slice_clock_pin %s %.1f" $instance [get_property $pin arrival_max_rise]]
  }

  # Port register match
  # Each data pin of a slice joins the top registers on one side to the
  # slice's port registers on the other. Every such pair is compared, and the
  # worst difference of each slice is printed with its pair. Ports that reach
  # no register on one side (scan, clock) are counted apart.
  set arrival_of {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set arrival_of [get_full_name [$pin instance]] [get_property $pin arrival_max_rise]
  }
  foreach instance $::slices {
    set pairs 0
    set unpaired 0
    set worst -1.0
    set worst_pair {}
    foreach pin [get_pins $instance/*] {
      if {[llength [get_property $pin clocks]] || [string match *scan_* [get_full_name $pin]]} {
        continue
      }
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set outside [get_fanin -to $pin -startpoints_only -flat]
        set inside [get_fanout -from $pin -endpoints_only -flat]
      } else {
        set outside [get_fanout -from $pin -endpoints_only -flat]
        set inside [get_fanin -to $pin -startpoints_only -flat]
      }
      set top_registers {}
      foreach point $outside {
        set owner [get_full_name [$point instance]]
        if {[level_of $owner] eq "top" && [dict exists $arrival_of $owner]} {
          lappend top_registers $owner
        }
      }
      set slice_registers {}
      foreach point $inside {
        set owner [get_full_name [$point instance]]
        if {[level_of $owner] eq $instance && [dict exists $arrival_of $owner]} {
          lappend slice_registers $owner
        }
      }
      if {![llength $top_registers] || ![llength $slice_registers]} {
        incr unpaired
        continue
      }
      foreach top_register [lsort -unique $top_registers] {
        foreach slice_register [lsort -unique $slice_registers] {
          incr pairs
          set difference [expr {abs([dict get $arrival_of $top_register] - [dict get $arrival_of $slice_register])}]
          if {$difference > $worst} {
            set worst $difference
            set worst_pair [list [get_full_name $pin] $top_register $slice_register \
              [dict get $arrival_of $top_register] [dict get $arrival_of $slice_register]]
          }
        }
      }
    }
    if {!$pairs} {
      error "flat_timing: no register pair meets at the pins of $instance"
    }
    lassign $worst_pair pin top_register slice_register top_arrival slice_arrival
    puts [format "port_match %s pairs %d unpaired_pins %d worst %.1f at %s top %s %.1f slice %s %.1f" \
      $instance $pairs $unpaired $worst $pin $top_register $top_arrival $slice_register $slice_arrival]
  }
}

# Clock-path transition
# Every leaf pin of the clock networks, at both levels, against the
# constraints' clock-path limit. The timer's own limit check reads only the
# design-wide limit, so the pins are read one by one.
if {[env_or CLOCK_CHECK 0]} {
  if {![info exists ::grade_clock_transition] || ![string is double -strict $::grade_clock_transition]} {
    error "flat_timing: the constraints give no clock-path transition limit"
  }
  set transitions {}
  set counts [dict create top 0 slices 0]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
      continue
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "flat_timing: no transition at [get_full_name $pin]"
    }
    lappend transitions [list [get_full_name $pin] [expr {max($rise, $fall)}]]
    dict incr counts [expr {[level_of [get_full_name $pin]] eq "top" ? "top" : "slices"}]
  }
  if {![llength $transitions]} {
    error "flat_timing: no pin on a clock network"
  }
  set transitions [lsort -real -decreasing -index 1 $transitions]
  puts [format "clock_transition_pins %d top %d slices %d limit %.1f" [llength $transitions] \
    [dict get $counts top] [dict get $counts slices] $::grade_clock_transition]
  foreach row [lrange $transitions 0 4] {
    puts [format "clock_transition_pin %.2f %s" [lindex $row 1] [lindex $row 0]]
  }
  lassign [lindex $transitions 0] worst_pin worst_transition
  puts [format "clock_transition_max %.2f %s" $worst_transition $worst_pin]
  judge "clock_transition" $worst_transition $::grade_clock_transition max
}

# Link margins
# The link budgets count from the mean clk arrival over the top's own
# registers, each taken midway between its early and late arrival. The
# earliest change at a wgrad_* pin after that mean is the hold that a
# weight-update register clocked at the mean gets, and the worst setup from a
# router_rx_* pin is what the block leaves the router beyond its budget.
if {[env_or LINK_CHECK 0]} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {[level_of [get_full_name $pin]] ne "top"} {
      continue
    }
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  if {!$count} {
    error "flat_timing: no top register for the link margins"
  }
  set mean [expr {$total / $count}]
  puts [format "link_mean_arrival %d %.2f" $count $mean]

  set earliest {}
  foreach path [find_timing_paths -path_delay min -to [get_ports wgrad_*] -group_path_count 400 -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {![llength $earliest] || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name [get_property $path endpoint]]]
    }
  }
  if {![llength $earliest]} {
    error "flat_timing: no path reaches a wgrad_* pin"
  }
  lassign $earliest arrival port
  puts [format "link_wgrad_earliest %.2f after_mean %.2f %s" $arrival [expr {$arrival - $mean}] $port]

  set paths [find_timing_paths -path_delay max -from [get_ports router_rx_*] -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "flat_timing: no path leaves a router_rx_* pin"
  }
  set path [lindex $paths 0]
  puts [format "link_router_setup %.2f %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "failures $::failures"
puts "end of flat timing"
