# Scan chain stitching

source flow/load.tcl
read_db build/flow/results/3_1_global_place.odb

set block [ord::get_db_block]
set core_chains 8
set apb_chain 8

# Find the clock port behind a clock pin, through the clock gates
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [clock_source [[[$iterm getInst] findITerm CLK] getNet]]
        }
    }
    error "no clock port behind net [$net getName]"
}

# Sort the scan flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
    switch [clock_source [[$inst findITerm CLK] getNet]] {
        core_clk {lappend core_flops $entry}
        apb_pclk {lappend apb_flops $entry}
        default {error "scan flop [$inst getName] on an unknown clock"}
    }
}
puts "scan: [llength $core_flops] core_clk flops, [llength $apb_flops] apb_pclk flops"

# Order the flops of one clock net north along their western half and back
# south along their eastern half, so that the run starts and ends at the south
# edge, where the scan ports are placed
proc snake_order {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set order {}
    foreach entry [concat $west $east] {
        lappend order [lindex $entry 0]
    }
    return $order
}

# Order a strip one clock net at a time, from west to east. A chain that
# passed back and forth between clock gates would step across the arrival
# difference of their subtrees at every link, and each such link needs hold
# buffers.
proc strip_order {flops} {
    set groups [dict create]
    foreach entry $flops {
        dict lappend groups [lindex $entry 3] $entry
    }
    set placed {}
    dict for {net members} $groups {
        set total 0
        foreach entry $members {
            incr total [lindex $entry 1]
        }
        lappend placed [list [expr {$total / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -integer -index 0 $placed] {
        set order [concat $order [snake_order [lindex $group 1]]]
    }
    return $order
}

# Split the core flops into strips of equal length from west to east
set chains {}
set by_x [lsort -integer -index 1 $core_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [strip_order [lrange $by_x $first $last]]
}
lappend chains [strip_order $apb_flops]

# Give a dangling flop output a net of its own
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Remove the tie cell and buffer that hold an output port low
proc release_port {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal]} {
            error "scan port [$bterm getName] drives [$inst getName]"
        }
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {[$input isInputSignal] && $input_net ne "NULL"} {
                $input disconnect
                if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
                    set tie [[lindex [$input_net getITerms] 0] getInst]
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $input_net
                }
            }
        }
        odb::dbInst_destroy $inst
    }
    $bterm disconnect
    odb::dbNet_destroy $net
}

# Stitch each chain from scan_in through SI and QN to scan_out
set chain_records {}
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
    set flops [lindex $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set names {}
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $inst]
        lappend names [$inst getName]
    }
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    release_port $scan_output
    $scan_output connect $net
    set clock [expr {$chain == $apb_chain ? "apb_pclk" : "core_clk"}]
    puts "scan: chain $chain on $clock, [llength $names] flops"
    lappend chain_records [list $chain $clock $names]
}

# Remove the tie cell that held every SI pin low
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] != 1} {
    error "scan_tie_low still drives [expr {[llength [$tie_net getITerms]] - 1}] pins"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net

# Write the chains for the shift simulation
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set records {}
foreach record $chain_records {
    lassign $record chain clock names
    set quoted {}
    foreach name $names {
        lappend quoted [json_string $name]
    }
    lappend records [format {{"index": %d, "clock": "%s", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "flops": [%s]}} \
        $chain $clock $chain $chain [join $quoted ", "]]
}
set channel [open build/flow/results/scan_chains.json w]
puts $channel "{\"chains\": \[\n[join $records ",\n"]\n\]}"
close $channel

save_stage build/flow/results/3_2_scan_stitch.odb
