# Macro column geometry, shared by the pin plan and the macro placement

# Share of the free width between the columns that the requester logic gets.
# In the first full synthesis the owner held 1,517 um2 of the 3,702 um2 of
# standard cells, which leaves the requester and the root 59%.
set ::requester_share 0.59

# Returns {left right} in um for the requester, inner owner and outer owner
# columns. Each column is as wide as its widest macro.
proc slice_columns {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set db [ord::get_db]
  set ram_width [expr {[[$db findMaster fakeram_256x64] getWidth] / double($dbu)}]
  set regfile_width [expr {[[$db findMaster fakeregfile_128x64] getWidth] / double($dbu)}]

  set requester_column [list $core_left [expr {$core_left + $ram_width}]]
  set outer_column [list [expr {$core_right - $regfile_width}] $core_right]
  set free [expr {$core_right - $core_left - 2 * $ram_width - $regfile_width}]
  set inner_left [expr {$core_left + $ram_width + $free * $::requester_share}]

  # Mirror the east column's pin offset from the M3 tracks
  # The inner column is mirrored (MY), so its pins lie on its right edge. With
  # that edge on the site grid, the tracks fell 7 nm inside and 29 nm outside
  # the pin tips, against 17 nm inside at the unmirrored east column, and the
  # router left over 100 M4 spacing and V3 cut markers along the regfile's
  # 144 nm pin pitch. The right edge is therefore placed so that a track lies
  # as far inside its pins as at the east column.
  set pitch 0.036
  set offset 0.009
  set inside [expr {$pitch - fmod([lindex $outer_column 0] - $offset, $pitch)}]
  set tracks [expr {ceil(($inner_left + $ram_width - $offset - $inside) / $pitch)}]
  set inner_right [expr {round(($tracks * $pitch + $offset + $inside) * 1000) / 1000.0}]
  set inner_column [list [expr {$inner_right - $ram_width}] $inner_right]
  return [list $requester_column $inner_column $outer_column]
}
