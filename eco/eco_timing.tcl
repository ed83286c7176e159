# ECO timing in one mode

source flow/load.tcl
set mode $::env(ECO_MODE)
set routed [expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""}]
set ::clock_tree_built $::env(ECO_CLOCK_TREE)
read_timing_views
read_db $::env(ECO_DB)
if {$routed} {
    read_spef -corner ss $::env(ECO_SPEF)
    read_spef -corner ff $::env(ECO_SPEF)
}
read_sdc constraints/$mode.sdc

# Release the test controls in shift mode. A clock gate whose SE is held at 1
# passes no edge in OpenSTA, which leaves every gated register untimed.
if {$mode eq "shift"} {
    release_test_controls
}
if {!$routed} {
    set_wire_estimates
    estimate_parasitics -placement
}

# Read the new and changed cells
set flops {}
set gates {}
set channel [open $::env(ECO_CELLS)]
foreach line [split [read $channel] \n] {
    lassign $line kind name
    switch $kind {
        flop {lappend flops $name}
        changed {
            if {$name ni $flops} {
                lappend flops $name
            }
        }
        gate {lappend gates $name}
    }
}
close $channel

# Report slack at every new or changed register input and gate output
set report [open $::env(ECO_REPORT).tmp w]
puts $report "mode $mode, [expr {$routed ? {extracted parasitics} : {placement estimate}}]"
set worst {ss max 1e9 ff min 1e9 ss min 1e9 ff max 1e9}
proc pin_line {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set line [format "%-60s" $pin_name]
    foreach {corner check} {ss max ff min ss min ff max} {
        set scene [sta::find_scene $corner]
        set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
        append line [format "  %s %s %8s" $corner [expr {$check eq "max" ? "setup" : "hold "}] \
            [expr {$slack eq "" || $slack > 1e20 ? "-" : [format %.1f $slack]}]]
    }
    return $line
}
set block [ord::get_db_block]
foreach name $gates {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            puts $report [pin_line $name/[[$iterm getMTerm] getName]]
        }
    }
}

# Worst paths into the new and changed registers at both corners
foreach name $flops {
    foreach pin {D SI} {
        set line [format "%-52s" "$name/$pin"]
        foreach {corner check} {ss max ff min ss min ff max} {
            set paths [find_timing_paths -to [sta::find_pin $name/$pin] -path_delay $check -scenes $corner]
            set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
            append line [format "  %s %s %8s" $corner [expr {$check eq "max" ? "setup" : "hold "}] $slack]
        }
        puts $report $line
    }
}
close $report
file rename -force $::env(ECO_REPORT).tmp $::env(ECO_REPORT)
write_timing_report $::env(ECO_REPORT).design
puts "eco timing: $mode report in $::env(ECO_REPORT)"
