# Global placement

source flow/load.tcl
read_db build/flow/results/2_5_pdn.odb

# Place the cells for wire length. The timing-driven mode took 20 to 36 minutes
# on this netlist against 2 without, and global routing of the plain placement
# showed no overflow, so repair is left to the detailed placement stage.
global_placement -density $::env(PLACE_DENSITY)

# Move each register that drives SRAM inputs next to the gate that drives its
# D pin, with the inverter that it drives on the way. The placer sets such a
# register anywhere between its logic and the pin edge, and in route 3 the
# bank R address registers sat 135 um from their logic, which put the long
# wire into a path of ten gates. From the register the SRAM pin has a whole
# cycle, and repair buffers the long wire there.
set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set dbu [$block getDbUnitsPerMicron]
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}
proc drives_sram {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] eq $::sram_master} {
            return 1
        }
    }
    return 0
}
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set output [output_net $inst]
    if {$output eq ""} {
        continue
    }
    set followers {}
    set feeds_sram [drives_sram $output]
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
            set load_output [output_net $load]
            if {$load_output ne "" && [drives_sram $load_output]} {
                lappend followers $load
                set feeds_sram 1
            }
        }
    }
    set data_net [[$inst findITerm D] getNet]
    if {!$feeds_sram || $data_net eq "NULL"} {
        continue
    }
    set driver ""
    foreach iterm [$data_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance <= 50.0} {
        continue
    }
    foreach cell [concat [list $inst] $followers] {
        $cell setLocation $driver_x $driver_y
    }
    incr moved
    puts [format "place: %s moved %.1f um to its logic" [$inst getName] $distance]
}
puts "place: $moved SRAM input registers moved"

save_stage build/flow/results/3_1_global_place.odb
