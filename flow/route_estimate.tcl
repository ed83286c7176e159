# Global-route estimate of the placed design

source flow/load.tcl
read_timing_views
read_db build/flow/results/3_3_detail_place.odb
source $platform/setRC.tcl

# Route signals on M2 to M7 with a quarter of each layer held back
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file build/flow/reports/3_5_congestion.rpt

write_db build/flow/results/3_5_route_estimate.odb
