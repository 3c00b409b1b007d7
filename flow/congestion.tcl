# ---------------------------------------------------------------------------
# congestion.tcl : global route estimate of the placed design
# ---------------------------------------------------------------------------

read_db $::env(CONGESTION_DB)

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The clock tree is not built yet, so the clock nets route as signals.
global_route -allow_congestion -critical_nets_percentage 0 \
  -congestion_report_file $::env(CONGESTION_REPORT)
