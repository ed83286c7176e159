# Threshold-voltage ECO on the routed database

source flow/load.tcl
set ::clock_tree_built 1
read_timing_views
read_db build/flow/results/6_1_fill.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
release_test_controls
read_spef -corner ss build/flow/results/final.spef
read_spef -corner ff build/flow/results/final.spef

# Swap cells between the LVT, RVT and SLVT flavors only. They share footprint
# and pins, so the routed wires and the extracted parasitics stay valid. The
# swaps go through odb, because repair_timing's swaps crash in the global
# router's callback on a database without global routes.
set db [ord::get_db]
set block [ord::get_db_block]
set swaps 0
proc swap_flavor {inst step} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name match base flavor]} {
        return 0
    }
    set order {R L SL}
    set index [expr {[lsearch $order $flavor] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return 0
    }
    set master [$::db findMaster $base[lindex $order $index]]
    if {$master eq "NULL"} {
        return 0
    }
    $inst swapMaster $master
    incr ::swaps
    return 1
}
proc sequential {inst} {
    return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}
proc pin_slack {inst pin_name} {
    return [get_property [get_pins [$inst getName]/$pin_name] slack_max]
}
proc path_instances {path} {
    set instances {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ni $instances && ![[$inst getMaster] isBlock]} {
            lappend instances $inst
        }
    }
    return $instances
}

# Speed up every gate on each failing setup path, one flavor at a time. Flops
# stay, since a faster flop breaks hold on its other paths, such as the SRAM
# inputs with their 50 ps hold time.
for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
    if {[llength $paths] == 0} {
        break
    }
    # Read every path before the first swap, which invalidates them
    set groups {}
    foreach path $paths {
        lappend groups [path_instances $path]
    }
    foreach group $groups {
        foreach inst $group {
            if {![sequential $inst]} {
                swap_flavor $inst 1
            }
        }
    }
    puts "eco: setup round $round, [llength $paths] failing endpoints, $swaps swaps so far"
}

# Speed up each driver whose output edge is within 20 ps of the slew limit
set slew_limit 320.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] > $slew_limit - 20.0} {
                swap_flavor $inst 1
            }
        }
    }
}
puts "eco: slow drivers done, $swaps swaps so far"

# Slow down one cell on each failing hold path, the one with the most setup
# slack at its output. Of the flops only the launching one may slow down, by
# the slack at its own input.
for {set round 0} {$round < 8} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
    if {[llength $paths] == 0} {
        break
    }
    set groups {}
    foreach path $paths {
        lappend groups [path_instances $path]
    }
    foreach group $groups {
        set best ""
        set best_slack 50.0
        foreach inst $group {
            if {[sequential $inst]} {
                # A launching flop may slow down while its own input has slack
                if {$inst ne [lindex $group 0] || [[$inst getMaster] findMTerm D] eq "NULL"} {
                    continue
                }
                set slack [pin_slack $inst D]
                if {$slack > $best_slack} {
                    set best $inst
                    set best_slack $slack
                }
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set slack [pin_slack $inst [[$iterm getMTerm] getName]]
                    if {$slack > $best_slack} {
                        set best $inst
                        set best_slack $slack
                    }
                }
            }
        }
        if {$best ne ""} {
            swap_flavor $best -1
        }
    }
    puts "eco: hold round $round, [llength $paths] failing endpoints, $swaps swaps so far"
}

# Time the result afresh, since swaps through odb leave stale arrivals
sta::delays_invalid
puts "eco: $swaps swaps"

# Write the database, DEF and netlist
save_stage build/flow/results/final.odb
write_def build/flow/results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/flow/results/final.v
write_timing_report build/flow/reports/6_2_eco_timing.rpt
