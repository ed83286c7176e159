# Global routing and timing repair

source flow/load.tcl
load_timing build/flow/results/4_1_cts.odb 1
release_test_controls

# Hold back a quarter of each routing layer for the detailed router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Route the clocks and signals
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file build/flow/reports/5_1_congestion.rpt

# Repair slew and capacitance, then timing, on routed parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 15 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/reports/5_1_congestion_repair_timing.rpt

# Check antennas. The kit's technology LEF carries no antenna rules, so this
# finds nothing to repair.
check_antennas -report_file build/flow/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
write_timing_report build/flow/reports/5_1_global_route_timing.rpt
save_stage build/flow/results/5_1_global_route.odb
