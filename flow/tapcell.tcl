# Tap cells

source flow/load.tcl
read_db build/flow/results/2_3_pins.odb

# Place taps in every row, and at both ends of each row
set tap_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

save_stage build/flow/results/2_4_tapcell.odb
