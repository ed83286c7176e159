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

# Read a database and its constraints, with the views at both corners
proc load_timing {database} {
    read_timing_views
    read_db $database
    read_sdc constraints/func.sdc
    source $::platform/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Write a database whole or not at all
proc save_stage {database} {
    write_db $database.tmp
    file rename -force $database.tmp $database
    puts "saved $database"
}
