# Bad input for the routed checks: a copy of a routed database with one fault of each kind

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# A signal net without its wiring
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    puts "spoiled unrouted [$net getName]"
    break
  }
}

# A macro left movable, and the next one moved onto it
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign $macros first second
$first setPlacementStatus PLACED
puts "spoiled macro [$first getName]:status_PLACED"
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
puts "spoiled macro [$first getName]:overlaps_[$second getName]"

# A cell whose power pin is open, and another cell moved onto it
# Tap and fill cells are passed over, so that the moved cell is a logic cell.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$inst findITerm A] ne "NULL"} {
    lappend cells $inst
    if {[llength $cells] == 2} {
      break
    }
  }
}
lassign $cells victim mover
foreach iterm [$victim getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
    puts "spoiled supply [$victim getName]/[[$iterm getMTerm] getName]:open"
    break
  }
}
$mover setPlacementStatus PLACED
$mover setLocation {*}[$victim getLocation]
puts "spoiled placement [$mover getName]"

write_db $::env(DESIGN_OUT)
