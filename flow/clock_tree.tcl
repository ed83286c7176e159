# Clock tree synthesis and timing repair

source flow/load.tcl
load_timing build/flow/results/3_3_detail_place.odb
release_test_controls

set block [ord::get_db_block]
set buffer_vt [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]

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

# Build both trees from large LVT buffers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$buffer_vt \
    -buf_list [list BUFx12_ASAP7_75t_$buffer_vt BUFx8_ASAP7_75t_$buffer_vt BUFx4_ASAP7_75t_$buffer_vt] \
    -sink_clustering_enable -repair_clock_nets

# Hang each SRAM clock pin on the register leaf of its own clock that is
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
    $pin connect $best
    puts [format "cts: [$inst getName]/clk on [$best getName], driver %.1f um away" [expr {$best_distance / 1000.0}]]
}

# Read the constraints again with the clocks propagated
set ::clock_tree_built 1
read_sdc constraints/func.sdc
release_test_controls
estimate_parasitics -placement
report_clock_skew

# Repair setup, then hold at both corners with a margin for extraction
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 15 -verbose

# Legalize the new cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_timing_report build/flow/reports/4_1_cts_timing.rpt
save_stage build/flow/results/4_1_cts.odb
