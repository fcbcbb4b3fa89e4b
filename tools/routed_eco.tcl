# Routed ECO ahead of fill: the router's last markers, then hold on extracted wires

set markers [finish_route]
puts "eco: $markers router markers left after detailed routing"

# Hold on extracted wires
# Global-route estimates left the SRAM write inputs, which need 50 ps of hold,
# within 1 ps at FF once routed, and the flat top times the slice a few ps
# worse than it stands alone. Hold is therefore repaired again here, with the
# 10 ps of HOLD_SLACK_MARGIN, which the flow does not pass to this stage.
set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin 10 -skip_design \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Layout steps of the level on the routed database, ahead of the last mend
if {[info exists ::env(ROUTED_ECO_STEPS)]} {
  foreach step $::env(ROUTED_ECO_STEPS) {
    source $step
  }
}

set markers [finish_route]
puts "eco: $markers router markers left after the hold repair and the level's own steps"
