# Supply feed points for sign-off's [power] sources: points on the M9 straps
# that run under each 16 um bump pad, at the pad's centre line and 6 um to
# either side. Reads a DEF of the top (POWER_DEF, with the block LEFs in
# POWER_LEFS) and writes the TOML lines to POWER_SOURCES.

source [file join [file dirname [info script]] geometry.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set half [expr {$::bump_pad / 2.0}]

set lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}] \
        [expr {double([$wire yMin]) / $units}] [expr {double([$wire yMax]) / $units}]]
    }
  }
  set points {}
  foreach centre [bump_centres $net_name $die_width $die_height] {
    lassign $centre bump_x bump_y
    set found 0
    foreach strap $straps {
      lassign $strap x y_low y_high
      if {abs($x - $bump_x) > $half} {
        continue
      }
      foreach dy {-6.0 0.0 6.0} {
        set y [expr {$bump_y + $dy}]
        if {$y >= $y_low && $y <= $y_high} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
          incr found
        }
      }
    }
    if {$found == 0} {
      utl::error FLW 141 "no $net_name strap under the bump at ($bump_x, $bump_y)"
    }
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "power: $net_name has [llength [bump_centres $net_name $die_width $die_height]] bumps and [llength $points] feed points"
}

set file [open $::env(POWER_SOURCES) w]
puts $file "# Feed points under the bump pads, written by flow/sge_top/power_sources.tcl"
puts $file [join $lines "\n"]
close $file
