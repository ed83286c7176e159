# Repair on global routes

source flow/load.tcl
load_timing build/flow/results/5_1_global_route.odb 1
release_test_controls
derate_sram_checks
# Hold is repaired here with a margin of 15 ps. Route 4 left this stage with
# no input under 7.9 ps of hold slack on global routes (8 ps margin), and
# thirty inputs then read under 5 ps after detailed routing, down to -0.5 ps.
# The SRAM's hold time keeps the margin that it had
# (50 x 1.5 + 8 = 50 x 1.36 + 15 = 83 ps).
set hold_margin 15.0
set hold_floor 12.0
set_timing_derate -cell_check -early 1.36 [get_lib_cells */$::env(SRAM_MASTER)]

# Route again with the adjustments of the global routing stage
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
pin_access
global_route -congestion_iterations 50

# Repair until slew, setup and hold with their margins pass on the routes. Each
# round's legalization and rerouting move wires, and in the global routing
# stage they left a write data register driving 31 fF with a 398 ps edge, so
# the repairs are judged again on the new routes.
set setup_floor 10.0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -global_routing
    set slews [sta::max_slew_violation_count]
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
    set hold_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]]
    set hold_ff [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
    puts [format "repair: round %d, %d slew violations, setup %.1f ps, hold %.1f ps at SS and %.1f ps at FF" \
        $round $slews $setup $hold_ss $hold_ff]
    if {$slews == 0 && $setup >= $setup_floor && $hold_ss >= $hold_floor && $hold_ff >= $hold_floor} {
        break
    }
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 20 -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
    global_route -start_incremental
    detailed_placement -max_displacement 60
    global_route -end_incremental -congestion_report_file build/flow/reports/5_1_congestion_round_$round.rpt
}

estimate_parasitics -global_routing
derate_sram_checks 1.0
write_timing_report build/flow/reports/5_1_route_repair_timing.rpt
save_stage build/flow/results/5_1_route_repair.odb
