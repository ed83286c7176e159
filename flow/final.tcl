# Fill and parasitics

source flow/load.tcl
load_timing build/flow/results/5_3_eco_route.odb 1

# Fill every empty site of every row, with decap where it fits and plain
# filler in the gaps of under four sites. Decap comes in every flavour. With
# LVT decap alone the first 1.2 build got 4,534 um2 of decap and 9,263 um2 of
# single filler sites, and the same database filled again with every flavour
# 12,871 and 926 um2.
set fill_cells {}
foreach size {10 6 4 2 1} {
    foreach vt $::env(ASAP7_USE_VT) {
        lappend fill_cells DECAPx${size}_ASAP7_75t_[string map {VT ""} $vt]
    }
}
foreach vt $::env(ASAP7_USE_VT) {
    lappend fill_cells FILLERxp5_ASAP7_75t_[string map {VT ""} $vt]
}
filler_placement $fill_cells

# Tie the supply pins of every cell to the rails. global_connect skips a
# dont_touch cell, which left the spare logic off VDD and VSS, so their flag
# is lifted for the call.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
puts "final: supply pins of [llength $kept] dont_touch cells connected"
check_placement -verbose

save_stage build/flow/results/6_1_fill.odb

# Extract parasitics and report timing on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/results/final.spef
read_spef -corner ss build/flow/results/final.spef
read_spef -corner ff build/flow/results/final.spef
write_timing_report build/flow/reports/6_1_final_timing.rpt
