# Netlist of one level, as read by flat_timing.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
write_verilog $::env(NETLIST_OUT)
