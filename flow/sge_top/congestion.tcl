# Global route of the placed top, slices as blocks, for the spine's
# congestion. Signals and clock use M2 to M7. CONGESTION_REPORT names the
# report of overflowing gcells.

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION_REPORT)
