# Clock tree synthesis and timing repair

source flow/load.tcl
load_timing build/flow/results/3_3_detail_place.odb
release_test_controls

set block [ord::get_db_block]

# Take the SRAM clock pins off their nets, so that the tree builder puts no
# SRAM on a macro tree of its own, ahead of the registers that it talks to
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $inst [$pin getNet]
        $pin disconnect
    }
}

# Estimate clock wires on M5, whose resistance is a third of the default
set_wire_rc -clock -layer M5

# Swap the clock gates to SLVT. Every gated branch passes one, and the RVT
# gate took 39 ps at SS on the latest branch of route 3.
set gates 0
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        continue
    }
    if {[regexp {^(ICGx\d+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> gate]} {
        $inst swapMaster [[ord::get_db] findMaster ${gate}_ASAP7_75t_SL]
        incr gates
    }
}
puts "cts: $gates clock gates swapped to SLVT"

# Build both trees from large SLVT buffers, in leaves of up to 30 sinks
# within 60 um. With LVT buffers and the default clusters, the placement
# estimate put the latest core_clk register at 465 ps at SS, and 392 ps with
# these. Route 3 reached 408.7 ps after extraction with BUFx8 stages of 50 ps
# on its deepest branch, so only the two largest buffers remain.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
    -repair_clock_nets

# Keep the spare flops from the repairs that follow. They stayed free until
# now because the tree builder stops on a dont_touch flop.
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        $inst setDoNotTouch 1
    }
}

# Swap the leaf buffers, those that drive registers, to BUFx12f. It has the
# input capacitance of BUFx16f and, up to about 50 fF, its delay at every
# corner, for a quarter less internal power. The trunk keeps BUFx16f, which
# drives long wires, where BUFx12f falls behind.
set leaf_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "BUFx16f_ASAP7_75t_SL"} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            set drives_registers 1
        }
    }
    if {$drives_registers} {
        $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
        incr leaf_buffers
    }
}
puts "cts: $leaf_buffers leaf buffers swapped to BUFx12f"

# Find for each SRAM clock pin the register leaf of its own clock that is
# driven nearest to the pin
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
            # Skip the tree builder's dummy loads, which drive nothing
            set output [output_net $inst]
            if {$output ne "NULL"} {
                set leaves [concat $leaves [leaf_nets $output]]
            }
        } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers > 0} {
        lappend leaves $net
    }
    return $leaves
}
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return [[[lindex [$net getBTerms] 0] getBBox] ll]
}
foreach {inst root} $sram_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root] {
        lassign [driver_location $net] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf for [$inst getName]/clk"
    }
    # Drive the pin from a buffer of its own beside the leaf's buffer, on the
    # net that feeds that buffer. Route 4 hung the pin on the leaf itself, and
    # its 40 um branch gave bank R's read registers on that leaf 63.4 ps
    # edges at TT, against the specification's 60.
    set leaf_buffer ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    if {$leaf_buffer eq ""} {
        error "no buffer drives [$best getName]"
    }
    set parent ""
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set parent [$iterm getNet]
        }
    }
    if {$parent eq "" || $parent eq "NULL"} {
        error "no net feeds [$leaf_buffer getName]"
    }

    # Hang the pin one tree stage higher where a buffer drives that net, so
    # that the SRAM clock arrives about one stage earlier than its registers.
    # The SRAM inputs have over 300 ps of setup room and its outputs 190 ps of
    # hold, while a pin that clocks late needs a chain of hold buffers on
    # each of its 264 inputs.
    foreach iterm [$parent getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set parent [$input getNet]
                }
            }
        }
    }
    set name [string map {/ _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: [$inst getName]/clk on its own buffer beside [$leaf_buffer getName], %.1f um away" \
        [expr {$best_distance / 1000.0}]]
}

# Read the constraints again with the clocks propagated
set ::clock_tree_built 1
read_sdc constraints/func.sdc
release_test_controls
estimate_parasitics -placement

# Divide each register leaf whose sinks see a slow edge between two buffers on
# the leaf's input net, each at the centre of its half, and divide the halves
# again if they are still slow. The limit lies well under the specification's
# 60 ps at TT, since route 3's leaves that reached 76 ps at TT after extraction
# had passed 85 ps at SS here. A BUFx12f leaf first gets its BUFx16f back. The
# halves keep the leaf's depth, where a buffer stage below the leaf had put
# the gated branches' registers 20 ps past the rest of the tree. An SRAM's own
# clock net stays whole.
proc clock_path_cells {pin} {
    set cells {}
    while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter {direction == output}]
        if {[llength $driver] != 1} {
            return $cells
        }
        set cell [get_cells -of_objects $driver]
        lappend cells $cell
        set inputs [get_pins -of_objects $cell -filter {direction == input}]
        set pin [lindex $inputs 0]
        foreach input $inputs {
            if {[get_property $input is_clock]} {
                set pin $input
            }
        }
    }
}

set leaf_slew_limit 60.0
set dbu [$block getDbUnitsPerMicron]
set divided 0
for {set pass 0} {$pass < 2} {incr pass} {
    set leaf_sinks [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
        dict lappend leaf_sinks [get_name [get_nets -of_objects $pin]] $pin
    }
    dict for {name pins} $leaf_sinks {
        set slowest 0.0
        set macro 0
        foreach pin $pins {
            set slowest [expr {max($slowest, [get_property $pin slew_max])}]
            if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER)} {
                set macro 1
            }
        }
        if {$slowest <= $leaf_slew_limit || $macro} {
            continue
        }
        set leaf_net [get_nets -of_objects [lindex $pins 0]]
        set leaf_driver [get_cells -of_objects [get_pins -of_objects $leaf_net -filter {direction == output}]]
        set leaf_inst [sta::sta_to_db_inst $leaf_driver]
        if {![string match BUF* [[$leaf_inst getMaster] getName]]} {
            error "cts: $name is driven by [[$leaf_inst getMaster] getName], not a buffer"
        }
        set leaf_latest 0.0
        foreach pin $pins {
            set leaf_latest [expr {max($leaf_latest, [get_property $pin arrival_max_rise])}]
        }

        # Try the larger buffer first
        if {[[$leaf_inst getMaster] getName] eq "BUFx12f_ASAP7_75t_SL"} {
            $leaf_inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
            estimate_parasitics -placement
            set larger_slowest 0.0
            foreach pin $pins {
                set larger_slowest [expr {max($larger_slowest, [get_property $pin slew_max])}]
            }
            if {$larger_slowest <= $leaf_slew_limit} {
                puts [format "cts: %s (%d sinks, slew %.1f ps) kept whole on BUFx16f, slew %.1f ps" \
                    $name [llength $pins] $slowest $larger_slowest]
                continue
            }
            $leaf_inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
            estimate_parasitics -placement
        }

        # Order the sinks along the longer side of their box
        set sinks {}
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend sinks [list $x $y $pin]
            lappend xs $x
            lappend ys $y
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sinks [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
        set middle [expr {([llength $sinks] + 1) / 2}]
        set halves [list [lrange $sinks 0 [expr {$middle - 1}]] [lrange $sinks $middle end]]

        # Move the leaf buffer to the first half and give the second its own
        set parent [[$leaf_inst findITerm A] getNet]
        set clone [odb::dbInst_create $block [$leaf_inst getMaster] clkdivide_$divided]
        set clone_net [odb::dbNet_create $block clkdivide_net_$divided]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect $parent
        [$clone findITerm Y] connect $clone_net
        foreach sink [lindex $halves 1] {
            set iterm [sta::sta_to_db_pin [lindex $sink 2]]
            $iterm disconnect
            $iterm connect $clone_net
        }
        foreach inst [list $leaf_inst $clone] half $halves {
            set sum_x 0
            set sum_y 0
            foreach sink $half {
                set sum_x [expr {$sum_x + [lindex $sink 0]}]
                set sum_y [expr {$sum_y + [lindex $sink 1]}]
            }
            $inst setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
            $inst setPlacementStatus PLACED
        }
        incr divided
        estimate_parasitics -placement
        set divided_latest 0.0
        set divided_slowest 0.0
        foreach pin $pins {
            set divided_latest [expr {max($divided_latest, [get_property $pin arrival_max_rise])}]
            set divided_slowest [expr {max($divided_slowest, [get_property $pin slew_max])}]
        }
        puts [format "cts: %s (%d sinks, slew %.1f ps) divided, slew %.1f ps, latest sink %.1f -> %.1f ps" \
            $name [llength $pins] $slowest $divided_slowest $leaf_latest $divided_latest]
    }
    estimate_parasitics -placement
}

# Drive the core_clk root from a buffer at the port. The port sits on the
# north edge about 200 um from the root of the tree, and the external driver
# alone took 77 ps to the root buffer in the placement estimate.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_x [expr {min(max([$port_box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
set port_y [expr {min(max([$port_box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
insert_buffer -net [get_nets core_clk] -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $port_x $port_y] \
    -buffer_name clkbuf_port_core_clk -net_name core_clk_port
estimate_parasitics -placement

# Take delay buffers off the clock path of the latest core_clk register, the
# one nearest the register first, until that path has none. The tree builder
# balances the gated branches on its own delay model, which pads some of them
# 30 ps past the deepest branch.
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(SRAM_MASTER)} {
        lappend register_pins $pin
    }
}
while {1} {
    set latest ""
    set latest_arrival 0.0
    foreach pin $register_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $latest_arrival} {
            set latest $pin
            set latest_arrival $arrival
        }
    }
    set delay_buffer ""
    foreach cell [clock_path_cells $latest] {
        if {[string match delaybuf_* [get_name $cell]]} {
            set delay_buffer $cell
            break
        }
    }
    if {$delay_buffer eq ""} {
        puts [format "cts: latest core_clk register %s at %.1f ps" [get_full_name $latest] $latest_arrival]
        break
    }
    puts [format "cts: latest core_clk register %s at %.1f ps, %s removed" \
        [get_full_name $latest] $latest_arrival [get_name $delay_buffer]]
    remove_buffers $delay_buffer
    estimate_parasitics -placement
}

# Pad the core_clk root until the register mean matches release 1.0's
# The top balances its tree against the means in doc/integration.rst, so a
# tree that comes out early gets BUFx12f stages behind the port buffer. Here,
# with placement parasitics, a mean of 334.7 ps at SS became 305.6 ps after
# extraction, 1.4 ps before release 1.0, so the target is 336.1 ps. A stage
# adds about 14 ps at SS and 9 ps at FF, so the SS mean ends within half a
# stage of the target and the FF mean follows within about 3 ps.
proc mean_arrival {pins property} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin $property]}]
    }
    return [expr {$total / [llength $pins]}]
}
set mean_target 336.1
set port_buffer [get_cells clkbuf_port_core_clk*]
set root_net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter {direction == output}]]
set root_loads [get_pins -of_objects $root_net -filter {direction == input}]
lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $root_loads 0]]] getLocation] pad_x pad_y
for {set pad 0} {1} {incr pad} {
    set mean [mean_arrival $register_pins arrival_max_rise]
    set latest_arrival 0.0
    foreach pin $register_pins {
        set latest_arrival [expr {max($latest_arrival, [get_property $pin arrival_max_rise])}]
    }
    puts [format "cts: core_clk register mean %.1f ps at SS and %.1f ps at FF, latest %.1f ps, with %d root pads" \
        $mean [mean_arrival $register_pins arrival_min_rise] $latest_arrival $pad]
    if {$mean_target - $mean < 7.0} {
        break
    }
    if {$pad == 4} {
        error "cts: core_clk register mean still [format %.1f $mean] ps after 4 root pads"
    }
    insert_buffer -net $root_net -load_pins [get_pins -of_objects $root_net -filter {direction == input}] \
        -buffer_cell BUFx12f_ASAP7_75t_SL -location [list [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}]] \
        -buffer_name clkpad_$pad -net_name core_clk_pad_$pad
    estimate_parasitics -placement
}
report_clock_skew

# Repair setup, then hold at both corners with a margin for extraction
derate_sram_checks
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 8 -verbose

# Legalize the new cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
derate_sram_checks 1.0
write_timing_report build/flow/reports/4_1_cts_timing.rpt
save_stage build/flow/results/4_1_cts.odb
