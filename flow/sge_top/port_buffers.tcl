# Port buffers, made ahead of the flow's own step and held through global
# placement. The sign-off wants a buffer between each port and the logic, and
# timing-driven placement once took the buffer off wgrad_tready, a critical
# input, so every port buffer is marked dont_touch until the resize step
# (port_buffers_release.tcl) frees them for slew repair.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if { [regexp {^(input|output)[0-9]+$} $name] } {
      lappend port_buffers $name
    }
  }
}

set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers] kept"
