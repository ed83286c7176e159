# Timing ECO on the routed database

source flow/load.tcl
load_timing build/flow/results/5_2_detail_route.odb 1
release_test_controls

set block [ord::get_db_block]

# Extract the routed wires and time on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/results/5_3_eco_before.spef
read_spef -corner ss build/flow/results/5_3_eco_before.spef
read_spef -corner ff build/flow/results/5_3_eco_before.spef
write_timing_report build/flow/reports/5_3_eco_before.rpt

# Record each net's pins, to find the nets that the repairs touch
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set pins_before [net_pins $block]

# Record the placed cells and their masters
set masters [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}

# Repair on the extracted parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Hold every unchanged cell in place, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed, and route them again
set rerouted 0
dict for {name terms} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file build/flow/reports/5_3_eco_congestion.rpt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc build/flow/reports/5_3_eco_drc.rpt -verbose 1

save_stage build/flow/results/5_3_eco.odb
