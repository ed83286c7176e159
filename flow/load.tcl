# Stage setup

set platform $::env(PLATFORM_DIR)
suppress_message STA 1212

# Read the slow and fast timing views
proc read_timing_views {} {
    define_corners ss ff
    foreach {corner condition} {ss SS ff FF} {
        foreach vt $::env(ASAP7_USE_VT) {
            foreach group {AO OA SIMPLE} {
                read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${condition}_nldm_211120.lib.gz
            }
            read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${condition}_nldm_220122.lib.gz
            read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${condition}_nldm_220123.lib
        }
        foreach lib $::env(ADDITIONAL_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
}

# Set the wire estimates. The signal layers' capacitance is raised by 12%,
# the median excess of the extracted capacitance over the global-route
# estimate on route 3's nets of over 5 fF, while the resistance agreed within
# 7%. The clock estimate stays the platform's.
proc set_wire_estimates {} {
    source $::platform/setRC.tcl
    set scale 1.12
    set scaled 0
    set channel [open $::platform/setRC.tcl]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            incr scaled
        } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
            set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            incr scaled
        }
    }
    close $channel
    if {$scaled != 7} {
        error "set_wire_estimates: found $scaled of the 7 signal wire settings in setRC.tcl"
    }
}

# Read a database and its constraints, with the views at both corners
proc load_timing {database {clock_tree_built 0}} {
    set ::clock_tree_built $clock_tree_built
    read_timing_views
    read_db $database
    read_sdc constraints/func.sdc
    set_wire_estimates
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Tell the spare cells, which every repair and swap must leave alone
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# Release the test controls. Both switch in test, and the flow's repairs must
# see the scan paths and the scan_en net.
proc release_test_controls {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
}

# Raise the SRAM's setup and hold times by half for the flow's repairs only.
# Its 50 ps hold time is the largest in the block, and route 3's last hold
# miss lost 14 ps at an SRAM input between global routing and extraction.
proc derate_sram_checks {{factor 1.5}} {
    set_timing_derate -cell_check -early $factor [get_lib_cells */$::env(SRAM_MASTER)]
    set_timing_derate -cell_check -late $factor [get_lib_cells */$::env(SRAM_MASTER)]
}

# Report setup and hold at both corners, with the worst paths of each clock
proc write_timing_report {report} {
    set summary {}
    foreach {corner check} {ss max ff min ss min ff max} {
        set scene [sta::find_scene $corner]
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
        lappend summary [format "%-2s %-5s worst slack %8.1f ps  total negative slack %10.1f ps" \
            $corner [expr {$check eq "max" ? "setup" : "hold"}] $worst $total]
    }
    puts [join $summary \n]
    set channel [open $report.tmp w]
    puts $channel [join $summary \n]
    puts $channel "\nslew, capacitance and fanout violators:"
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.tmp
    report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 >> $report.tmp
    report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 >> $report.tmp
    file rename -force $report.tmp $report
    puts "timing report in $report"
}

# Write a database whole or not at all
proc save_stage {database} {
    write_db $database.tmp
    file rename -force $database.tmp $database
    puts "saved $database"
}
