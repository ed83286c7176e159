# Threshold-voltage ECO on the routed database

source flow/load.tcl
set ::clock_tree_built 1
read_timing_views
read_db build/flow/results/6_1_fill.odb

# Read the parasitics again after every batch of swaps, because a swap drops
# the parasitics of the nets on the cell, which then time as bare pins. Read
# them ahead of the constraints, whose port budgets count from the register
# nearest the mean clock arrival as it stands when they are read.
proc read_parasitics {} {
    read_spef -corner ss build/flow/results/final.spef
    read_spef -corner ff build/flow/results/final.spef
    sta::delays_invalid
}
read_parasitics
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
release_test_controls

# Swap cells between the LVT, RVT and SLVT flavors only. They share footprint
# and pins, so the routed wires and the extracted parasitics stay valid. The
# swaps go through replace_cell, because repair_timing's swaps crash in the
# global router's callback on a database without global routes.
set db [ord::get_db]
set block [ord::get_db_block]
set swaps 0
proc swap_flavor {inst step} {
    if {[is_spare $inst]} {
        return 0
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name match base flavor]} {
        return 0
    }
    set order {R L SL}
    set index [expr {[lsearch $order $flavor] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return 0
    }
    set lib_cells [get_lib_cells -quiet */$base[lindex $order $index]]
    set instance [sta::find_instance [$inst getName]]
    if {[llength $lib_cells] == 0 || $instance eq "NULL" || $instance eq ""} {
        return 0
    }
    replace_cell $instance [lindex $lib_cells 0]
    incr ::swaps
    return 1
}
proc sequential {inst} {
    return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}
proc pin_slack {inst pin_name} {
    return [get_property [sta::find_pin [$inst getName]/$pin_name] slack_max]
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

# Find the clock network, which keeps its flavors, by walking up from every
# register and SRAM clock pin through the drivers' clock inputs
set clock_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {([regexp {^(SDF|DFF)} [$master getName]] && $pin_name eq "CLK") || ([$master isBlock] && $pin_name eq "clk")} {
            lappend clock_nets [$iterm getNet]
        }
    }
}
set clock_cells [dict create]
while {[llength $clock_nets] > 0} {
    set net [lindex $clock_nets end]
    set clock_nets [lreplace $clock_nets end end]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $clock_cells [$driver getName]]} {
            continue
        }
        dict set clock_cells [$driver getName] 1
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                lappend clock_nets [$input getNet]
            }
        }
    }
}
puts "eco: [dict size $clock_cells] cells in the clock network"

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
            if {![sequential $inst] && ![dict exists $clock_cells [$inst getName]]} {
                swap_flavor $inst 1
            }
        }
    }
    read_parasitics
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
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] > $slew_limit - 20.0} {
                swap_flavor $inst 1
            }
        }
    }
}
read_parasitics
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
            if {[dict exists $clock_cells [$inst getName]]} {
                continue
            }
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
    read_parasitics
    puts "eco: hold round $round, [llength $paths] failing endpoints, $swaps swaps so far"
}

# Slow down cells with setup room, one flavor per round, with the SRAM checks
# raised and setup held at the repair stage's floor. Every cell of a path
# sees the path's slack before any of them moves, so each round swaps only
# above a falling threshold, times the design again and takes back every
# swap whose output, or a flop's own input, then lies under the setup or hold
# floor, or whose loads see an edge within 20 ps of the slew limit. A slower
# flop has another hold time, and a slower gate a slower edge at the flop it
# drives. The first 1.1 build, which checked no load's edge, left 24 pins at
# SS up to 32 ps over the limit.
derate_sram_checks
set setup_floor 10.0
set hold_floor 5.0
foreach threshold {80.0 60.0 45.0 35.0 25.0} {
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $clock_cells [$inst getName]] || ![regexp {_(L|SL)$} [$master getName]]} {
            continue
        }

        # Keep the port buffers, whose delay into the top's load the timing
        # models must follow. With RVT output buffers the first 1.1 build's SS
        # model missed m_axis_tdata[19] clock-to-output by 5.44 ps.
        set port 0
        foreach iterm [$inst getITerms] {
            if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"
                && [llength [[$iterm getNet] getBTerms]] > 0} {
                set port 1
            }
        }
        if {$port} {
            continue
        }

        # A slower flop also needs the room at its own input, for its longer setup time
        if {[sequential $inst]} {
            if {![regexp {^(SDF|DFF)} [$master getName]] || [pin_slack $inst D] < $threshold} {
                continue
            }
        }
        set room 1
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                incr outputs
                if {[get_property $pin slack_max] < $threshold || [get_property $pin slew_max] > $slew_limit - 60.0} {
                    set room 0
                }
            }
        }
        if {$room && $outputs > 0} {
            lappend candidates $inst
        }
    }

    # Query every slack before the first swap, which makes the next query time the design again
    set batch {}
    foreach inst $candidates {
        if {[swap_flavor $inst -1]} {
            lappend batch $inst
        }
    }
    read_parasitics
    set short {}
    foreach inst $batch {
        set under 0
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal] || ([sequential $inst] && $pin_name in {D SI})} {
                set pin [sta::find_pin [$inst getName]/$pin_name]
                if {[get_property $pin slack_max] < $setup_floor || [get_property $pin slack_min] < $hold_floor} {
                    set under 1
                }
            }

            # Check the edge at every load, which a long wire slows past the driver's own
            if {[$iterm isOutputSignal]} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        set load_pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
                        if {$load_pin ne "NULL" && $load_pin ne "" && [get_property $load_pin slew_max] > $slew_limit - 20.0} {
                            set under 1
                        }
                    }
                }
            }
        }
        if {$under} {
            lappend short $inst
        }
    }
    foreach inst $short {
        swap_flavor $inst 1
    }
    read_parasitics
    puts [format "eco: threshold %.0f ps, %d cells slowed, %d taken back, setup %.1f ps at SS" $threshold \
        [llength $batch] [llength $short] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
}

# Speed up every path that the swaps left under the setup floor. A swap also
# moves other paths, through the load that its pins put on their drivers and
# through the clock pins of the flops on a leaf, which the first 1.1 build
# left at 6.7 ps.
for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_floor]
    if {[llength $paths] == 0} {
        break
    }
    set groups {}
    foreach path $paths {
        lappend groups [path_instances $path]
    }
    foreach group $groups {
        foreach inst $group {
            if {![sequential $inst] && ![dict exists $clock_cells [$inst getName]]} {
                swap_flavor $inst 1
            }
        }
    }
    read_parasitics
    puts [format "eco: floor round %d, %d endpoints under %.0f ps, setup %.1f ps at SS" $round [llength $paths] \
        $setup_floor [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
}
derate_sram_checks 1.0

puts "eco: $swaps swaps"

# Write the database, DEF and netlist
save_stage build/flow/results/final.odb
write_def build/flow/results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/flow/results/final.v
write_timing_report build/flow/reports/6_2_eco_timing.rpt
