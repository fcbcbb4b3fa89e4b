# Wire parasitics for estimation

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets above the last buffer level run on M6 and M7 at the top, so they
# are estimated as M6 wire rather than the platform's thin-layer figure.
set_wire_rc -clock -layer M6
