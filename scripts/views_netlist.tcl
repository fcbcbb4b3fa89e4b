# Netlists of a routed level, with and without supply pins

read_db $::env(DESIGN_DB)
write_verilog $::env(NETLIST_OUT)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST_OUT)
