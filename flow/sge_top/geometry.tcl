# Shared floorplan geometry of the top: slice origins and the bump grid

# Lower-left corner and orientation of slice index (0 to 7): the bottom row
# keeps SLICE_EDGE_Y from the die's lower edge and the top row from its upper
proc slice_origin {index slice_width slice_height} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set column [expr {$index % 4}]
  set x [expr {double([$core xMin]) / $units + $column * ($slice_width + $::env(CHANNEL))}]
  set die [$block getDieArea]
  if {$index < 4} {
    return [list $x $::env(SLICE_EDGE_Y) R0]
  }
  return [list $x [expr {double([$die yMax]) / $units - $::env(SLICE_EDGE_Y) - $slice_height}] MX]
}

# Bump pads of one supply net, as centres {x y} in um.
# Each net has its own 50 um grid, and the VSS grid sits half a pitch off the
# VDD grid in both directions. Only pads that lie wholly on the die count.
set ::bump_pitch 50.0
set ::bump_pad 16.0
proc bump_centres {net die_width die_height} {
  set pitch $::bump_pitch
  set half [expr {$::bump_pad / 2.0}]
  set start [expr {$net eq "VDD" ? $pitch / 2.0 : $pitch}]
  set centres {}
  for {set x $start} {$x + $half <= $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $start} {$y + $half <= $die_height} {set y [expr {$y + $pitch}]} {
      lappend centres [list $x $y]
    }
  }
  return $centres
}

# M9 straps run under every bump column, four to a pad
set ::bump_strap_offsets {-6.3 -2.1 2.1 6.3}
set ::bump_strap_width 1.8
