# Slice placement: two rows of four, port edges facing the spine

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sge_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 101 "expected 8 sge_slice instances, found [llength $slices]"
}

set master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$master getWidth]) / $units}]
set slice_height [expr {double([$master getHeight]) / $units}]

# Slices 0 to 3 form the bottom row, west to east, in R0 with their port edge
# north. Slices 4 to 7 form the top row, mirrored about the x axis (MX), so
# that their port edge faces south onto the same spine.
foreach inst $slices {
  set name [$inst getName]
  if {![regexp {u_slice([0-7])$} $name -> index]} {
    utl::error FLW 102 "slice instance $name does not end in u_slice0 to u_slice7"
  }
  lassign [slice_origin $index $slice_width $slice_height] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "slice %s at (%.3f, %.3f) %s" $name $x $y $orientation]
}
