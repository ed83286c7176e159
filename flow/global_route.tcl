# Global routing and timing repair

source flow/load.tcl
load_timing build/flow/results/4_1_cts.odb 1
release_test_controls
derate_sram_checks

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
# cover the longer wires of detailed routing, whose extracted capacitance on
# long nets came out up to 45% over the estimate in route 3.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental

# Allow 60 um of displacement, since repair puts some wire buffers over an SRAM
detailed_placement -max_displacement 60
global_route -end_incremental -congestion_report_file build/flow/reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -verbose
repair_timing -hold -hold_margin 8 -verbose

# Repair slew and setup once more, since the hold buffers load long nets. In
# the first global route of this flow, hold buffers at the SRAM data inputs
# left a write data register driving 29 fF with a 376 ps edge.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -verbose
global_route -start_incremental
detailed_placement -max_displacement 60
global_route -end_incremental -congestion_report_file build/flow/reports/5_1_congestion_repair_timing.rpt

# Check antennas. The kit's technology LEF carries no antenna rules, so this
# finds nothing to repair.
check_antennas -report_file build/flow/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
derate_sram_checks 1.0
write_timing_report build/flow/reports/5_1_global_route_timing.rpt
save_stage build/flow/results/5_1_global_route.odb
