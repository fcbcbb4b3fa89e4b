# Port buffers free again for sizing and buffering from the resize step on.
# Held longer, a port buffer placed far from its pin kept a slew that repair
# could not mend (wgrad_tlast, 0.159 ns at SS).
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^(input|output)[0-9]+$} [$inst getName]] && [$inst isDoNotTouch] } {
      lappend port_buffers [$inst getName]
    }
  }
}

unset_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers] freed"
