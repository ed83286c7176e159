# Placement timing report

source flow/load.tcl
load_timing build/flow/results/3_3_detail_place.odb
estimate_parasitics -placement
write_timing_report build/flow/reports/3_4_place_timing.rpt
