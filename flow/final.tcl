# Fill and parasitics

source flow/load.tcl
load_timing build/flow/results/5_3_eco_route.odb 1

# Fill every empty site of every row, with decap where it fits and plain
# filler in the single sites left
set fill_cells {}
foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_L
}
foreach vt $::env(ASAP7_USE_VT) {
    lappend fill_cells FILLERxp5_ASAP7_75t_[string map {VT ""} $vt]
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage build/flow/results/6_1_fill.odb

# Extract parasitics and report timing on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/results/final.spef
read_spef -corner ss build/flow/results/final.spef
read_spef -corner ff build/flow/results/final.spef
write_timing_report build/flow/reports/6_1_final_timing.rpt
