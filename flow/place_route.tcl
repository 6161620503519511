# global route of a placed database, to judge congestion ahead of the clock tree
read_db $::env(TCPA_DB)
source $::env(TCPA_FLOW)/lib/fastroute.tcl
source $::env(TCPA_FLOW)/lib/global_route_layers.tcl

global_route -congestion_iterations $::env(TCPA_GRT_ITERATIONS) -allow_congestion \
  -congestion_report_file $::env(TCPA_GRT_REPORT) -verbose
write_db $::env(TCPA_GRT_DB)
