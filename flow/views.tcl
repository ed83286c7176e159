# Hand-off views

source flow/load.tcl
set corner $::env(VIEW_CORNER)
set condition [string toupper $corner]
set database [expr {[info exists ::env(VIEW_DATABASE)] ? $::env(VIEW_DATABASE) : "build/flow/results/final.odb"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/flow/views"}]
file mkdir $views

# Read this corner's timing views alone. With both corners loaded, the fast
# model takes the slow clock-to-output.
foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${condition}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${condition}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${condition}_nldm_220123.lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_db $database

# Read the final SPEF, or extract one from the routed wires. A placed
# database gets estimated parasitics, for early views only.
set final_spef [file rootname $database].spef
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[file exists $final_spef]} {
    read_spef $final_spef
    set spef_source "read $final_spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/nice_$corner.spef.tmp
    read_spef $views/nice_$corner.spef.tmp
    set spef_source "extracted"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $views/nice_$corner.spef.tmp
    set spef_source "estimated from placement"
}
puts "views: $corner parasitics $spef_source"

# Copy the constraints without port driving cells, because write_timing_model
# counts the clock port's driving cell into every arc.
set sdc [file dirname $views]/views_$corner.sdc
set source_channel [open constraints/func.sdc]
set copy_channel [open $sdc w]
set drivers {}
foreach line [split [string map [list \\\n " "] [read $source_channel]] \n] {
    if {[string match "set_driving_cell *" [string trim $line]]} {
        lappend drivers $line
    } else {
        puts $copy_channel $line
    }
}
close $source_channel
close $copy_channel
set clock_tree_built 1
read_sdc $sdc

# Write the timing model of this corner
write_timing_model -library_name nice_$corner $views/nice_$corner.lib.tmp
file rename -force $views/nice_$corner.lib.tmp $views/nice_$corner.lib
puts "views: wrote $views/nice_$corner.lib"

# Write the corner-free views once, from the slow corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/nice.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/nice.v

    # Restore the port drivers, so that the SDC is the one the block was built with
    foreach line $drivers {
        uplevel #0 $line
    }
    write_sdc -no_timestamp $views/nice.sdc

    if {[file exists $final_spef]} {
        file copy -force $final_spef $views/nice.spef
    } else {
        file rename -force $views/nice_$corner.spef.tmp $views/nice.spef
    }
    puts "views: wrote $views/nice.lef, nice.v, nice.sdc and nice.spef"
}
file delete $views/nice_$corner.spef.tmp
