# Floorplan

source flow/load.tcl
read_db build/flow/results/2_1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master $::env(SRAM_MASTER)

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core at the target utilization, unless it is frozen
if {$::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
    set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
    set core_width [expr {$core_height * $::env(CORE_ASPECT)}]
}

# Round the core to whole rows and sites, keeping its area. A row count of 4
# modulo 8 puts the pins of both macro rows on M4 tracks when the macros are
# flush with the core.
set row_height 0.270
set column 0.108
set rows [expr {8 * round(($core_height / $row_height - 4) / 8.0) + 4}]
set core_width [expr {$column * round($core_width * $core_height / ($rows * $row_height) / $column)}]
set core_height [expr {$rows * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find the six SRAMs by master and instance name
proc find_sram {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $::sram_master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set re_buffer_0 [find_sram *re_buffer_0*]
set re_buffer_1 [find_sram *re_buffer_1*]
set bank_r [find_sram *bank_r*]
set bank_s [find_sram *bank_s*]
set bank_x [find_sram *bank_x*]
set bank_t [find_sram *bank_t*]

# Place the macros in two rows, flush with the north and south core edges
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set sram_width [expr {double([[$bank_r getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$bank_r getMaster] getHeight]) / $dbu}]
set site_width 0.054

# The RE buffer and bank pin edges face each other across one shared channel.
set facing_x [expr {$core_left + $site_width * ceil(($sram_width + $::env(PIN_FACING_CHANNEL)) / $site_width)}]
set back_x [expr {$facing_x + $sram_width}]
set north_y [expr {$core_top - $sram_height}]
set south_y $core_bottom
if {$back_x + $sram_width + $::env(PIN_EDGE_CHANNEL) > $core_right} {
    error "core too narrow for the macro rows and their channels"
}

place_macro -macro_name [$re_buffer_0 getName] -location [list $core_left $north_y] -orientation MY
place_macro -macro_name [$bank_r getName] -location [list $facing_x $north_y] -orientation R0
place_macro -macro_name [$bank_s getName] -location [list $back_x $north_y] -orientation MY
place_macro -macro_name [$re_buffer_1 getName] -location [list $core_left $south_y] -orientation R180
place_macro -macro_name [$bank_x getName] -location [list $facing_x $south_y] -orientation MX
place_macro -macro_name [$bank_t getName] -location [list $back_x $south_y] -orientation R180

foreach inst [list $re_buffer_0 $bank_r $bank_s $re_buffer_1 $bank_x $bank_t] {
    set box [$inst getBBox]
    puts [format "%-40s %-5s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    $inst setPlacementStatus FIRM
}

# Remove rows under the macros and their halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Limit cell density in the pin-edge channels, which must keep room for the
# read registers and the hold buffers that the SRAM inputs need later.
proc channel_blockage {left right bottom top} {
    create_blockage -region [list $left $bottom $right $top] -max_density 50
    puts [format "channel blockage %.3f %.3f %.3f %.3f" $left $bottom $right $top]
}
channel_blockage [expr {$core_left + $sram_width}] $facing_x $north_y $core_top
channel_blockage [expr {$core_left + $sram_width}] $facing_x $south_y [expr {$south_y + $sram_height}]
channel_blockage [expr {$back_x + $sram_width}] [expr {$back_x + $sram_width + $::env(PIN_EDGE_CHANNEL)}] $north_y $core_top
channel_blockage [expr {$back_x + $sram_width}] [expr {$back_x + $sram_width + $::env(PIN_EDGE_CHANNEL)}] $south_y [expr {$south_y + $sram_height}]

save_stage build/flow/results/2_2_floorplan.odb
