# Verilog netlist of a stage database, for the scan shift check

read_db $::env(DESIGN_DB)
write_verilog $::env(NETLIST_OUT)
