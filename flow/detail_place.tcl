# Detailed placement

source flow/load.tcl
load_timing build/flow/results/3_1_global_place.odb
estimate_parasitics -placement

# Release the test controls. Both switch in test, and repair skips a net under
# case analysis, which left scan_en driving every SE pin from one buffer.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Buffer the ports
buffer_ports -inputs -outputs

# Give each tied input its own tie cell
set tie_cell TIELOx1_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
repair_tie_fanout $tie_cell/L
set tie_cell TIEHIx1_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
repair_tie_fanout $tie_cell/H

# Repair slew, capacitance and fanout
repair_design
global_connect

# Legalize. The detailed placer takes every hard blockage as full, so the
# channel density limits, which global placement has already met, go soft.
foreach blockage [[ord::get_db_block] getBlockages] {
    $blockage setSoft
}
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage build/flow/results/3_2_detail_place.odb
