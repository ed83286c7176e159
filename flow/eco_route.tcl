# Rerouting ECO on the routed database

source flow/load.tcl
load_timing build/flow/results/5_2_detail_route.odb 1
release_test_controls
set block [ord::get_db_block]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/results/5_3_before.spef
read_spef -corner ss build/flow/results/5_3_before.spef
read_spef -corner ff build/flow/results/5_3_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Pass the database on unchanged when every miss lies within reach of the
# threshold-voltage ECO, which trims setup and speeds up drivers whose edge is
# within 20 ps of the slew limit, without routing.
set slew_limit 320.0
set slew_misses 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] > $slew_limit + 20.0} {
                incr slew_misses
            }
        }
    }
}
set hold_misses 0
set hold_pins [all_registers -data_pins]
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"] {
    set hold_pins [concat $hold_pins [get_pins -of_objects $cell -filter {direction == input}]]
}
foreach pin $hold_pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 0.0} {
        incr hold_misses
    }
}
puts "eco: [sta::max_slew_violation_count] pins over the slew limit, $slew_misses drivers more than 20 ps over it, $hold_misses inputs missing hold"
if {$slew_misses == 0 && $hold_misses == 0} {
    save_stage build/flow/results/5_3_eco_route.odb
    exit
}

# Record every cell's place, to find the cells that the ECO adds or moves
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Buffer the drivers over the slew limit. The margin covers the change of the
# extracted wires after they are routed again.
repair_design -slew_margin 5 -cap_margin 5 -verbose

# Delay each input that still misses hold at either corner by a margin, with a
# buffer next to its pin, where setup leaves room for it.
set hold_margin 5.0
set hold_setup_room 40.0
set hold_cell BUFx2_ASAP7_75t_R
set eco_buffers 0
for {set round 0} {$round < 4} {incr round} {
    set endpoints {}
    foreach pin $hold_pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold_margin && [get_property $pin slack_max] > $hold_setup_room} {
            lappend endpoints [get_full_name $pin]
        }
    }
    if {[llength $endpoints] == 0} {
        break
    }
    foreach name $endpoints {
        set pin [get_pins $name]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $hold_cell \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name eco_hold_$eco_buffers -net_name eco_hold_net_$eco_buffers
        puts "eco: hold buffer eco_hold_$eco_buffers at $name"
        incr eco_buffers
    }
}

# Legalize the new and resized cells only. Every other cell stays locked.
set moving {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
        && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend moving $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Route every net again on the updated guides. The router does not keep the
# wires of a routed database: with only the touched nets' wires destroyed, its
# first pass on route 3's clean database stood at 1.1 million markers at 30%.
puts "eco: [llength $moving] cells placed"
global_route -end_incremental
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route -output_drc build/flow/reports/5_3_route_drc.rpt \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

save_stage build/flow/results/5_3_eco_route.odb
