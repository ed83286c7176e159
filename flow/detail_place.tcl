# Detailed placement

source flow/load.tcl
load_timing build/flow/results/3_2_spares.odb
estimate_parasitics -placement

# Release the test controls, because repair skips a net under case analysis,
# which left scan_en driving every SE pin from one buffer.
release_test_controls

# Buffer the ports
buffer_ports -inputs -outputs

# Give each tied input its own tie cell
set tie_cell TIELOx1_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
repair_tie_fanout $tie_cell/L
set tie_cell TIEHIx1_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
repair_tie_fanout $tie_cell/H

# Repair slew, capacitance and fanout with buffers of up to BUFx8. Left to
# choose, repair put BUFx16f on 1,113 nets and BUFx24 on 50 for the same
# placement timing, and 226 um2 more area.
set_dont_use {BUFx10_* BUFx12_* BUFx12f_* BUFx16f_* BUFx24_*}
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

save_stage build/flow/results/3_3_detail_place.odb
