# Placement timing report

source flow/load.tcl
load_timing build/flow/results/3_2_detail_place.odb
estimate_parasitics -placement

# Summarize setup and hold at both corners
set summary {}
foreach {corner check} {ss max ff min ss min ff max} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    lappend summary [format "%-2s %-5s worst slack %8.1f ps  total negative slack %10.1f ps" \
        $corner [expr {$check eq "max" ? "setup" : "hold"}] $worst $total]
}
puts [join $summary \n]
set report build/flow/reports/3_3_place_timing.rpt
set channel [open $report.tmp w]
puts $channel [join $summary \n]
puts $channel "\nslew, capacitance and fanout violators:"
close $channel

# Report the electrical violators and the worst paths of each clock
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.tmp
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report.tmp
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report.tmp

file rename -force $report.tmp $report
puts "timing report in $report"
