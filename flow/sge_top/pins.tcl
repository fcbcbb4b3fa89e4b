# Top-level pin placement

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set centre [expr {$die_width / 2.0}]

set master [[ord::get_db] findMaster sge_slice]
set slice_width [expr {double([$master getWidth]) / $units}]
set slice_height [expr {double([$master getHeight]) / $units}]
set core [$block getCoreArea]
set spine_bottom [expr {$::env(SLICE_EDGE_Y) + $slice_height}]
set spine_top [expr {$die_height - $::env(SLICE_EDGE_Y) - $slice_height}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Router link on the west edge, weight-gradient link on the east edge
set_io_pin_constraint -pin_names [port_names router_*] -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [port_names wgrad_*] -region right:$spine_bottom-$spine_top

# North edge centre on M7: clock and reset, then scan enable, the top's own
# chains and the ring, spread out to both sides. M7 crosses the top row of
# slices, which use M1 to M6 only.
set north {clk rst_n scan_en}
foreach chain {64 65 66 67} {
  lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend north ring_clk ring_rst_n ring_in_valid ring_out_valid
foreach bit [lsort -integer [lmap name [port_names ring_in_data*] {regsub {.*\[(\d+)\]} $name {\1}}]] {
  lappend north "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
}
set north_step 0.512
set index 0
foreach name $north {
  set side [expr {$index % 2 ? 1 : -1}]
  set distance [expr {(($index + 1) / 2) * $north_step}]
  set x [snap [expr {$centre + $side * $distance}] 0.016 0.064]
  place_pin -pin_name $name -layer M7 -location [list $x $die_height] -force_to_die_boundary
  incr index
}

# Slice scan ports beside each slice's far edge on M5, straight across the
# edge channel from the slice's own scan pins
for {set slice 0} {$slice < 8} {incr slice} {
  lassign [slice_origin $slice $slice_width $slice_height] slice_x slice_y orientation
  set edge_y [expr {$orientation eq "R0" ? 0.0 : $die_height}]
  for {set bit 0} {$bit < 8} {incr bit} {
    set chain [expr {8 * $slice + $bit}]
    foreach kind {scan_in scan_out} {
      set mterm [$master findMTerm "$kind\[$bit\]"]
      set box [$mterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set x [snap [expr {$slice_x + $pin_x}] 0.012 0.048]
      place_pin -pin_name "$kind\[$chain\]" -layer M5 -location [list $x $edge_y] -force_to_die_boundary
    }
  }
}
