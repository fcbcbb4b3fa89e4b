# Clock tree figures of a layout at one corner: insertion, skew, port registers

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
source $::env(LAYER_RC)
if {[info exists ::env(RCX_RULES)]} {
  set parasitics [file rootname $::env(DESIGN_DB)]_$::env(VIEW_CORNER).spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $parasitics
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# Registers reached from the clock port without passing a clock gate
proc ungated_clock_pins {block} {
  set pending [list [[$block findBTerm clk] getNet]]
  set pins {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

# Clock pins of the registers behind input ports and ahead of output ports
proc port_clock_pins {} {
  set cells {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] eq "scan_en"} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {![$pin is_top_level_port]} {
        dict set cells [get_full_name [$pin instance]] 1
      }
    }
  }
  set pins {}
  foreach cell [dict keys $cells] {
    set clock_pin [get_pins -quiet "$cell/CLK"]
    if {[llength $clock_pin]} {
      lappend pins [get_full_name $clock_pin]
    }
  }
  return $pins
}

# Latency midway between early and late, as the port budgets count it
proc latency {pin} {
  set pin [get_pins $pin]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc late_latency {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc summary {label pins} {
  set values [lmap pin $pins {latency $pin}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-28s %5d  mean %6.1f  min %6.1f  max %6.1f" $label [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return $mean
}

set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend register_pins [get_full_name $pin]
  }
}
set ungated [ungated_clock_pins $block]
set ports [port_clock_pins]
set gated_ports {}
foreach pin $ports {
  if {$pin ni $ungated} {
    lappend gated_ports $pin
  }
}
set grade [expr {[info exists ::env(SGE_GRADE)] ? $::env(SGE_GRADE) : "eol"}]

foreach derates {graded nominal} {
  if {$derates eq "nominal"} {
    unset_timing_derate
  }
  puts "== clock latency at $::env(VIEW_CORNER), $grade grade, $derates"
  set late [lmap pin $register_pins {late_latency $pin}]
  puts [format "insertion (latest late)      %6.1f" [tcl::mathfunc::max {*}$late]]
  puts [format "insertion spread             %6.1f" [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
  summary "registers" $register_pins
  set mean [summary "gated port registers" $gated_ports]
  foreach pin $ungated {
    puts [format "ungated %-40s %6.1f  from port mean %+6.1f" $pin [latency $pin] [expr {[latency $pin] - $mean}]]
  }
  set worst 0.0
  foreach pin $ports {
    set worst [expr {max($worst, abs([latency $pin] - $mean))}]
  }
  puts [format "port registers, largest offset from the gated mean %6.1f" $worst]
}
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -violators
