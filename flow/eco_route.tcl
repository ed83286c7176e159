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

# Find the register leaves whose extracted edge at SS is over 60 ps. The
# specification's 60 ps holds at TT, where every edge is faster, so a leaf
# under 60 ps at SS passes. Route 5's placement estimates put
# clknet_leaf_16_u_sequencer/seq_clk at 46.1 ps and its routed wire gave 73.5.
# A split moves half a leaf's sinks earlier. The first 1.1 build split two
# leaves at 57.3 and 55.7 ps, and after the reroute shift paths into them
# missed hold at FF by up to 29 ps.
set leaf_slew_limit 60.0
set leaves [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set slow_leaves {}
dict for {name pins} $leaves {
    set slowest 0.0
    set macro 0
    foreach pin $pins {
        set slowest [expr {max($slowest, [get_property $pin slew_max])}]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER)} {
            set macro 1
        }
    }
    if {$slowest > $leaf_slew_limit && !$macro && [llength $pins] > 1} {
        lappend slow_leaves $name
        puts [format "eco: leaf %s, %d sinks, %.1f ps" $name [llength $pins] $slowest]
    }
}

puts "eco: [sta::max_slew_violation_count] pins over the slew limit, $slew_misses drivers more than 20 ps over it, $hold_misses inputs missing hold, [llength $slow_leaves] slow clock leaves"
# Copy the routed database rather than write it again after the extraction
# above, which sign-off warns drops the router's patches. The release 1.1
# candidate, written from this session, had five M2 wires in its database
# that its GDS lacked.
if {$slew_misses == 0 && $hold_misses == 0 && [llength $slow_leaves] == 0} {
    file copy -force build/flow/results/5_2_detail_route.odb build/flow/results/5_3_eco_route.odb.tmp
    file rename -force build/flow/results/5_3_eco_route.odb.tmp build/flow/results/5_3_eco_route.odb
    puts "eco: the routed database passes on unchanged"
    exit
}

# Record every cell's place, to find the cells that the ECO adds or moves
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Split each slow leaf in two along the longer side of its sinks' box. The
# second half gets a copy of the leaf's buffer, fed from the same net, so no
# register gains a buffer stage, and each buffer moves to its half's centre.
set dbu [$block getDbUnitsPerMicron]
set clones 0
foreach name $slow_leaves {
    set pins [dict get $leaves $name]
    set sinks {}
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend sinks [list $x $y [sta::sta_to_db_pin $pin]]
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set middle [expr {([llength $sinks] + 1) / 2}]

    set net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    set leaf_buffer [[$net getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set clone [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_eco_$clones]
    set clone_net [odb::dbNet_create $block clknet_eco_$clones]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $parent
    [$clone findITerm Y] connect $clone_net
    foreach sink [lrange $sinks $middle end] {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $clone_net
    }

    # Centre each buffer on its half
    foreach buffer [list $leaf_buffer $clone] half [list [lrange $sinks 0 [expr {$middle - 1}]] [lrange $sinks $middle end]] {
        set sum_x 0
        set sum_y 0
        foreach sink $half {
            set sum_x [expr {$sum_x + [lindex $sink 0]}]
            set sum_y [expr {$sum_y + [lindex $sink 1]}]
        }
        $buffer setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
        $buffer setPlacementStatus PLACED
    }
    puts [format "eco: %s split, %d sinks stay on %s, %d move to clkbuf_eco_%d" $name $middle \
        [$leaf_buffer getName] [expr {[llength $sinks] - $middle}] $clones]
    incr clones
}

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
