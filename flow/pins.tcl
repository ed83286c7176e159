# Pin placement

source flow/load.tcl
read_db build/flow/results/2_2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# Find the macro rows and the free stretch of each edge
set south_row_top $core_bottom
set north_row_bottom $core_top
set macros_right 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set south_row_top [expr {max($south_row_top, double([$box yMax]) / $dbu)}]
    }
    if {[$box yMax] == [$core yMax]} {
        set north_row_bottom [expr {min($north_row_bottom, double([$box yMin]) / $dbu)}]
    }
    set macros_right [expr {max($macros_right, double([$box xMax]) / $dbu)}]
}
set west_low [expr {$south_row_top + $::env(MACRO_HALO)}]
set west_high [expr {$north_row_bottom - $::env(MACRO_HALO)}]
set east_of_macros [expr {$macros_right + $::env(PIN_EDGE_CHANNEL)}]
puts [format "west pins %.2f to %.2f um, north and south pins from %.2f um" $west_low $west_high $east_of_macros]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Residual stream on the west edge, between the RE buffers
set residual [concat s_axis_tvalid s_axis_tready s_axis_tlast [bus s_axis_tuser 8] [bus s_axis_tdata 256]]
set_io_pin_constraint -pin_names $residual -region left:$west_low-$west_high
set_io_pin_constraint -pin_names $residual -group -order

# Whitening stream on the east edge
set whitening [concat m_axis_tvalid m_axis_tready m_axis_tlast [bus m_axis_tuser 20] [bus m_axis_tdata 256]]
set_io_pin_constraint -pin_names $whitening -region right:*
set_io_pin_constraint -pin_names $whitening -group -order

# APB, clocks and resets on the north edge, east of the macros
set north [concat core_clk core_rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
    [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32]]
set_io_pin_constraint -pin_names $north -region top:$east_of_macros-$core_right
set_io_pin_constraint -pin_names $north -group -order

# Scan on the south edge, east of the macros
set scan [concat scan_en scan_mode [bus scan_in 9] [bus scan_out 9]]
set_io_pin_constraint -pin_names $scan -region bottom:$east_of_macros-$core_right
set_io_pin_constraint -pin_names $scan -group -order

# Place the pins four tracks apart on M4 and M5
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

save_stage build/flow/results/2_3_pins.odb
