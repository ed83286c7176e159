# Rerouting ECO on the routed database

source flow/load.tcl
set ::clock_tree_built 1
read_timing_views
read_db build/flow/results/5_2_detail_route.odb
set block [ord::get_db_block]

# Extract the routed wires, and read them ahead of the constraints. The port
# budgets count from the register nearest the mean clock arrival, which the
# constraints pick when they are read. Read on bare pins, as the earlier
# stages read them, on the release 1.1 build's final database they picked a
# register with a late arrival of 350.0 ps at SS, against a mean of 299.6 ps,
# and the hold of s_axis_tdata[124] at FF read 35.8 ps with the port's
# driver, against 11.6 ps in the view check.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/results/5_3_before.spef
read_spef -corner ss build/flow/results/5_3_before.spef
read_spef -corner ff build/flow/results/5_3_before.spef

# Time the data ports without their driving cells, as the view check and the
# integration notes' hold margins do. A driver only delays the data, so the
# port hold figures of this stage are those that the top may count on. The
# clock ports keep theirs, which sign-off counts into the mean arrivals.
proc clock_source_ports {ports} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_name $source]
        }
    }
    set kept {}
    foreach port $ports {
        if {[get_name $port] in $sources} {
            lappend kept $port
        }
    }
    return $kept
}
set port_sdc build/flow/results/5_3_ports.sdc
set source_channel [open constraints/func.sdc]
set copy_channel [open $port_sdc w]
foreach line [split [string map [list \\\n " "] [read $source_channel]] \n] {
    if {[regexp {^\s*set_driving_cell\s+(-lib_cell\s+\S+\s+-pin\s+\S+)\s+(.+)$} $line -> cell ports]} {
        puts $copy_channel "set clock_ports \[clock_source_ports $ports\]"
        puts $copy_channel "if {\[llength \$clock_ports\]} { set_driving_cell $cell \$clock_ports }"
    } elseif {[regexp {set_driving_cell} $line]} {
        error "eco: cannot read the driving cell line '$line'"
    } else {
        puts $copy_channel $line
    }
}
close $source_channel
close $copy_channel
read_sdc $port_sdc
set_wire_estimates
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
release_test_controls
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Mean clock arrival at the core_clk registers that the top balances its tree
# against: release 1.0's figures at SS and FF in the integration notes. The
# extracted means of the routed release 1.1 build's database, measured here,
# came within 0.4 ps of sign-off's on the final database.
set mean_targets {ss 307.0 ff 216.6}
set mean_tolerance 2.0
proc core_means {} {
    return [list [mean_clock_arrival core_clk ss] [mean_clock_arrival core_clk ff]]
}
proc mean_miss {means} {
    lassign $means ss ff
    return [expr {max(abs($ss - [dict get $::mean_targets ss]), abs($ff - [dict get $::mean_targets ff]))}]
}
set base_means [core_means]
puts [format "eco: core_clk register mean %.1f ps at SS and %.1f ps at FF, targets %.1f and %.1f" \
    {*}$base_means [dict get $mean_targets ss] [dict get $mean_targets ff]]

# Release 1.0's hold margins at the input port budgets, SS then FF, by
# interface (integration notes, hold at the ports). A port under its margin
# gets a delay cell at each register input that it reaches with too little
# hold, where setup leaves room. The release 1.1 build kept the residual
# stream inputs at 52.5 and 11.6 ps.
set port_margins {
    {^s_axis_(tvalid|tlast|tdata\[\d+\]|tuser\[\d+\])$} 92.7 33.7
    {^m_axis_tready$} 68.3 15.5
    {^apb_(psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\])$} 40.1 14.2
    {^scan_in\[[0-7]\]$} 12.4 3.4
}
set port_guard 2.0
proc short_port_endpoints {} {
    set endpoints {}
    foreach port [all_inputs] {
        set name [get_name $port]
        foreach {pattern ss_margin ff_margin} $::port_margins {
            if {![regexp $pattern $name]} {
                continue
            }
            foreach corner {ss ff} margin [list $ss_margin $ff_margin] {
                set floor [expr {$margin + $::port_guard}]
                foreach path [find_timing_paths -from $port -path_delay min -scenes $corner \
                    -group_path_count 100 -endpoint_path_count 1 -slack_max $floor] {
                    dict set endpoints [get_full_name [get_property $path endpoint]] $name
                }
            }
        }
    }
    return $endpoints
}
set short_ports [short_port_endpoints]
puts "eco: [dict size $short_ports] register inputs under a port's hold margin"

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

puts "eco: [sta::max_slew_violation_count] pins over the slew limit, $slew_misses drivers more than 20 ps over it, $hold_misses inputs missing hold, [llength $slow_leaves] slow clock leaves, [dict size $short_ports] port hold shortfalls, core_clk mean [format %.1f [mean_miss $base_means]] ps off"
# Copy the routed database rather than write it again after the extraction
# above, which sign-off warns drops the router's patches. The release 1.1
# candidate, written from this session, had five M2 wires in its database
# that its GDS lacked.
if {$slew_misses == 0 && $hold_misses == 0 && [llength $slow_leaves] == 0 && [dict size $short_ports] == 0
    && [mean_miss $base_means] <= $mean_tolerance} {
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

# Pull the core_clk mean to its targets with one buffer stage at the root,
# which moves every register and SRAM clock pin alike and no path inside the
# block or at a port budget. The clock-tree stage pads the root on its own
# estimate, which missed the final means of the release 1.1 build by 35.5 ps
# at SS and 9.4 at FF, 6 ps away from the candidate's. So the stage is chosen
# here on the extracted tree, with only the root nets that it splits left as
# bare pins. Timed so on the release 1.1 build's final database, no buffer
# stage added less than 12.8 ps at SS, and it added about 1.5 times as much
# at SS as at FF, where the means stood 7.4 and 8.5 ps under their targets. A
# smaller port buffer takes about 2 ps off at both: it loads the port's
# driver less. Flavor swaps of the root buffers move SS more still (an RVT
# port buffer added 9.8 ps at SS and 2.9 at FF), so they are not used. Every
# pair of port buffer and pad below is timed, and the pair closest to both
# targets stays.
set pad_cells {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set port_cells {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
proc read_routed_parasitics {} {
    read_spef -corner ss build/flow/results/5_3_before.spef
    read_spef -corner ff build/flow/results/5_3_before.spef
    sta::delays_invalid
}
if {[mean_miss $base_means] > $mean_tolerance} {
    set port_buffer [get_cells clkbuf_port_core_clk*]
    if {[llength $port_buffer] != 1} {
        error "eco: found [llength $port_buffer] core_clk port buffers"
    }
    set port_cell [get_property $port_buffer ref_name]

    # Walk the root chain, from the port buffer through the buffers that drive
    # one load each, and split its shortest net, whose wire the pad's two bare
    # nets leave out. The net from the port buffer crosses the core.
    set driver [sta::sta_to_db_inst $port_buffer]
    set split_net ""
    set split_length 0
    while {1} {
        set net [[$driver findITerm Y] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set load [lindex $loads 0]
        lassign [$driver getLocation] driver_x driver_y
        lassign [[$load getInst] getLocation] load_x load_y
        set length [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
        if {$split_net eq "" || $length < $split_length} {
            set split_net $net
            set split_load $load
            set split_length $length
        }
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
            break
        }
        set driver [$load getInst]
    }
    if {$split_net eq ""} {
        error "eco: the core_clk port buffer drives no root chain"
    }
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    lassign [[$split_load getInst] getLocation] pad_x pad_y
    set split_pin [get_pins [[$split_load getInst] getName]/[[$split_load getMTerm] getName]]
    puts [format "eco: root pad ahead of %s, on a net %.1f um long" [get_full_name $split_pin] [expr {$split_length / $microns}]]
    insert_buffer -net [get_nets [$split_net getName]] -load_pins $split_pin -buffer_cell [lindex $pad_cells 0] \
        -location [list [expr {$pad_x / $microns}] [expr {$pad_y / $microns}]] \
        -buffer_name clkpad_trim -net_name core_clk_pad_trim
    set trim_pad [get_cells clkpad_trim*]
    if {[llength $trim_pad] != 1} {
        error "eco: found [llength $trim_pad] trim pads"
    }
    set best {}
    set best_miss [mean_miss $base_means]
    foreach port_choice $port_cells {
        replace_cell $port_buffer [lindex [get_lib_cells */$port_choice] 0]
        read_routed_parasitics
        foreach pad_choice $pad_cells {
            replace_cell $trim_pad [lindex [get_lib_cells */$pad_choice] 0]
            set means [core_means]
            puts [format "eco: port buffer %s, root pad %s: core_clk mean %.1f ps at SS and %.1f ps at FF" \
                $port_choice $pad_choice {*}$means]
            if {[mean_miss $means] < $best_miss} {
                set best [list $port_choice $pad_choice]
                set best_miss [mean_miss $means]
            }
        }
    }
    if {[llength $best] == 0} {
        # No pair comes closer: take the pad out again
        replace_cell $port_buffer [lindex [get_lib_cells */$port_cell] 0]
        set pad_inst [sta::sta_to_db_inst $trim_pad]
        set pad_input [[$pad_inst findITerm A] getNet]
        set pad_output [[$pad_inst findITerm Y] getNet]
        foreach iterm [$pad_output getITerms] {
            if {[$iterm getInst] ne $pad_inst} {
                $iterm disconnect
                $iterm connect $pad_input
            }
        }
        odb::dbInst_destroy $pad_inst
        odb::dbNet_destroy $pad_output
        puts [format "eco: no root pad, the core_clk mean stays %.1f ps off its targets" [mean_miss $base_means]]
    } else {
        lassign $best port_choice pad_choice
        replace_cell $port_buffer [lindex [get_lib_cells */$port_choice] 0]
        replace_cell $trim_pad [lindex [get_lib_cells */$pad_choice] 0]
        puts [format "eco: port buffer %s and root pad %s stay, core_clk mean %.1f ps off its targets" \
            $port_choice $pad_choice $best_miss]
    }
    read_routed_parasitics
}

# Split each slow leaf in two along the longer side of its sinks' box. The
# second half gets a copy of the leaf's buffer, fed from the same net, so no
# register gains a buffer stage, and each buffer moves to its half's centre.
set dbu [$block getDbUnitsPerMicron]
set clones 0
set split_nets {}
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
    lappend split_nets [$net getName] [$clone_net getName]
    puts [format "eco: %s split, %d sinks stay on %s, %d move to clkbuf_eco_%d" $name $middle \
        [$leaf_buffer getName] [expr {[llength $sinks] - $middle}] $clones]
    incr clones
}

# Buffer the drivers over the slew limit. The margin covers the change of the
# extracted wires after they are routed again.
repair_design -slew_margin 5 -cap_margin 5 -verbose

# Delay each input that still misses hold at either corner by a margin, with a
# buffer next to its pin, where setup leaves room for it. A path that starts
# or ends on a split leaf gets a wider margin, because the leaf's new wires are
# only estimated here. In the first 1.2 build such paths from a split
# sequencer leaf into the MAC array lost up to 15.1 ps of FF hold once routed,
# and the worst ended at -10.1 ps.
set hold_margin 5.0
set split_hold_margin 20.0
set hold_setup_room 40.0
set hold_cell BUFx2_ASAP7_75t_R
set eco_buffers 0
proc on_split_leaf {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$path eq ""} {
        return 0
    }
    foreach point [list [get_property $path startpoint] $pin] {
        set cells [get_cells -quiet -of_objects $point]
        if {[llength $cells] == 0} {
            continue
        }
        set clock_pin [[sta::sta_to_db_inst $cells] findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [[$clock_pin getNet] getName] in $::split_nets} {
            return 1
        }
    }
    return 0
}
for {set round 0} {$round < 4} {incr round} {
    set endpoints {}
    foreach pin $hold_pins {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack >= $split_hold_margin || [get_property $pin slack_max] <= $hold_setup_room} {
            continue
        }
        if {$slack < $hold_margin || [on_split_leaf $pin]} {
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

# Delay each register input that a port reaches under the port's hold margin,
# where setup leaves room for it. A port whose every short input lacks that
# room keeps its shortfall, which the log lists.
set port_buffers 0
for {set round 0} {$round < 8} {incr round} {
    set endpoints {}
    dict for {name port} [short_port_endpoints] {
        if {[get_property [get_pins $name] slack_max] > $hold_setup_room} {
            lappend endpoints $name
        } elseif {$round == 0} {
            puts "eco: no setup room at $name for the hold margin of $port"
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
            -buffer_name eco_port_$port_buffers -net_name eco_port_net_$port_buffers
        incr port_buffers
    }
    puts "eco: port hold round $round, [llength $endpoints] register inputs delayed, $port_buffers buffers"
}
dict for {name port} [short_port_endpoints] {
    puts "eco: $name is still under the hold margin of $port"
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
