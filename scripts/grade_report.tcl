# Grade factors of one corner's libraries, on a netlist without cells

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The grade needs a linked design with a clock. The probe holds no cell, so
# that a session with foreign or macro libraries alone still reaches the
# grade's own checks.
read_verilog $::env(GRADE_PROBE)
link_design grade_probe
create_clock -name clk -period 952 [get_ports clk]

source $::env(GRADE_SCRIPT)
