# Verilog netlist of a stage database, without cells that have only supply pins

read_db $::env(DESIGN_DB)

set supply_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend supply_only [$master getName]
    }
  }
}

write_verilog -remove_cells $supply_only $::env(NETLIST_OUT)
puts "write_logic_netlist: [llength $supply_only] supply-only masters left out"
