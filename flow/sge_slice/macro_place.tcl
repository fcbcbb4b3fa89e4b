# Macro placement: three columns, pins facing the logic they serve
#
# Every macro has its pins on its left edge (M4). The requester column stands at
# the west edge and the inner owner column between the two regions, both
# mirrored (MY) so that their pins face east. The outer owner column stands at
# the east edge in R0 with its pins facing west. Each column is stacked from the
# spine (north) edge down.

source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# Macros by role
set index_lists {}
set activation {}
set output_rows {}
set accumulators {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {[string match *owner* $name]} {
        lappend activation $name
      } else {
        lappend index_lists $name
      }
    }
    fakeram7_128x64 { lappend output_rows $name }
    fakeregfile_128x64 { lappend accumulators $name }
  }
}
set index_lists [lsort -dictionary $index_lists]
set accumulators [lsort -dictionary $accumulators]
if {[llength $index_lists] != 2 || [llength $activation] != 1 || [llength $output_rows] != 1 || [llength $accumulators] != 4} {
  error "macro_place: expected 2 index lists, 1 activation bank, 1 output-gradient memory and 4 accumulators,\
    found $index_lists / $activation / $output_rows / $accumulators"
}
puts "macro_place: index lists $index_lists, activation $activation, rows $output_rows, accumulators $accumulators"

# Gap between stacked macros
# An SRAM's lowest pin lies 48 nm above its bottom edge, and the macro below
# blocks M4 right up to its top edge. Abutted, the router left M4 spacing
# markers at the index lists' first pins. The requester column has 0.24 um to
# spare over its three macros, which gives two gaps of 0.12 um.
set ::macro_gap 0.12

# Stack macros downward from y with their left edges at x; returns the new bottom
proc place_column {block names x y orientation} {
  set dbu [$block getDbUnitsPerMicron]
  set first 1
  foreach name $names {
    set inst [$block findInst $name]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {!$first} {
      set y [expr {$y - $::macro_gap}]
    }
    set first 0
    set y [expr {$y - $height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
  }
  return $y
}

lassign [slice_columns $block] requester_column inner_column outer_column
set regfile_width [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / double($dbu)}]

# Requester column: output-gradient rows, index list 1, index list 0
place_column $block [list $output_rows [lindex $index_lists 1] [lindex $index_lists 0]] \
  [lindex $requester_column 0] $core_top MY

# Inner owner column: activation bank, then accumulator 3 flush right so that
# its pins line the owner region too
set bottom [place_column $block $activation [lindex $inner_column 0] $core_top MY]
place_column $block [list [lindex $accumulators 3]] [expr {[lindex $inner_column 1] - $regfile_width}] \
  [expr {$bottom - $::macro_gap}] MY

# Outer owner column: accumulators 0, 1 and 2
place_column $block [lrange $accumulators 0 2] [lindex $outer_column 0] $core_top R0
