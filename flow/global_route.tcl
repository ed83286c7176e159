# Global routing and timing repair

source flow/load.tcl
load_timing build/flow/results/4_1_cts.odb 1
release_test_controls

# Hold back more of M2 and M3 than of the upper layers. Most markers of the
# detailed router were end-of-line keep-out on M2 and M3 among the cell pins,
# while global routing left M5 to M7 lightly used.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15

# Route the clocks and signals
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file build/flow/reports/5_1_congestion.rpt

# Repair slew and capacitance, then timing, on routed parasitics. The margins
# cover the longer wires of detailed routing: route 2 lost 57 ps of setup and
# gained 103 slew violations at SS between global routing and extraction.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental

# Allow 60 um of displacement, since repair puts some wire buffers over an SRAM
detailed_placement -max_displacement 60
global_route -end_incremental -congestion_report_file build/flow/reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -verbose
repair_timing -hold -hold_margin 8 -verbose
global_route -start_incremental
detailed_placement -max_displacement 60
global_route -end_incremental -congestion_report_file build/flow/reports/5_1_congestion_repair_timing.rpt

# Check antennas. The kit's technology LEF carries no antenna rules, so this
# finds nothing to repair.
check_antennas -report_file build/flow/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
write_timing_report build/flow/reports/5_1_global_route_timing.rpt
save_stage build/flow/results/5_1_global_route.odb
