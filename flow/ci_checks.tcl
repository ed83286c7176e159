# Flow checks after global placement

source flow/load.tcl
read_timing_views
read_db build/flow/results/3_2_scan_stitch.odb

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "ci: FAIL $message"
}

# Read the constraints, counting every query that matches nothing
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query counted_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [counted_QUERY {*}$args]
        if {[llength $found] == 0} {
            fail "constraint query 'QUERY $args' matches nothing"
        }
        return $found
    }]
}
read_sdc constraints/func.sdc
foreach query $queries {
    rename $query {}
    rename counted_$query $query
}
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
puts "ci: constraints read"

# Check that every endpoint is constrained
if {![check_setup -verbose]} {
    fail "check_setup reports unconstrained endpoints, unclocked registers or loops"
}
puts "ci: check_setup clean"

# Check the macros: placed, fixed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            fail "macro $name overlaps row [$row getName]"
            break
        }
    }
    lappend macros $inst
}
puts "ci: [llength $macros] macros checked"

# Check that every supply pin is connected and every supply net reaches the grid
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "ci: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid of $net: $message"
    }
}
puts "ci: supplies checked"

if {[llength $failures]} {
    puts "ci: [llength $failures] checks failed"
    exit 1
}
puts "ci: all checks passed"
