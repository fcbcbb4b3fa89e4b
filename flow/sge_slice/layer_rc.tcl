# Wire parasitics for estimation

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, a thin-layer figure. Our
# trunk runs on M5 and M6 above the last buffer level, so clock nets are
# estimated as M5 wire (19 ohm/um).
set_wire_rc -clock -layer M5
