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

  # Keep the column on the placement site grid
  set site [expr {0.054}]
  set inner_left [expr {round($inner_left / $site) * $site}]
  set inner_column [list $inner_left [expr {$inner_left + $ram_width}]]
  return [list $requester_column $inner_column $outer_column]
}
