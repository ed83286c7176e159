# Detailed routing

source flow/load.tcl
read_db build/flow/results/5_1_route_repair.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route on the global routing guides
detailed_route -output_drc build/flow/reports/5_2_route_drc.rpt -output_maze build/flow/reports/5_2_maze.log \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

check_antennas -report_file build/flow/reports/5_2_antennas.rpt

save_stage build/flow/results/5_2_detail_route.odb
