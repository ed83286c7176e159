# Spare cell groups

source flow/load.tcl
read_db build/flow/results/3_2_scan_stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group contents, in placement order. Logic is LVT, the flavour that the
# repair stages see, and the clock gate is SLVT like every gate in the tree.
set group_cells {
    sdfh   SDFHx1_ASAP7_75t_L   3
    icg    ICGx2_ASAP7_75t_SL   1
    nand2  NAND2x1_ASAP7_75t_L  2
    nor2   NOR2x1_ASAP7_75t_L   2
    inv    INVx1_ASAP7_75t_L    2
    buf    BUFx2_ASAP7_75t_L    1
    hold   HB1xp67_ASAP7_75t_L  1
    aoi21  AOI21x1_ASAP7_75t_L  1
    oai21  OAI21x1_ASAP7_75t_L  1
    aoi22  AOI22x1_ASAP7_75t_L  1
    oai22  OAI22x1_ASAP7_75t_L  1
    xor2   XOR2x1_ASAP7_75t_L   1
    xnor2  XNOR2x1_ASAP7_75t_L  1
    ha     HAxp5_ASAP7_75t_L    1
    maj    MAJx2_ASAP7_75t_L    1
    tiehi  TIEHIx1_ASAP7_75t_L  1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Centres are planned within 22 um of every row site, which leaves 3 um of
# the 25 um reach for the group's own extent and legalization. The lattice is
# laid for 20 um, so that rows between its points keep some overlap.
set reach [expr {round(22.0 * $dbu)}]
set pitch_y [expr {round(20.0 * $dbu)}]
set pitch_x [expr {2 * $pitch_y}]

# Collect the row segments, one list of x ranges per row
set row_height 0
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [$box dy]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Snap a point into the nearest row segment, with room for a group row
set group_width [expr {round(4.0 * $dbu)}]
proc snap_to_rows {x y} {
    set best ""
    set best_distance 0
    dict for {row_y ranges} $::segments {
        foreach range $ranges {
            lassign $range low high
            set low [expr {$low + $::group_width / 2}]
            set high [expr {$high - $::group_width / 2}]
            set snapped_x [expr {min(max($x, $low), $high)}]
            set centre_y [expr {$row_y + $::row_height / 2}]
            set distance [expr {abs($snapped_x - $x) + abs($centre_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $snapped_x $centre_y]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Find the first row site that no planned centre reaches, or an empty list
proc first_uncovered {centres} {
    dict for {row_y ranges} $::segments {
        set centre_y [expr {$row_y + $::row_height / 2}]
        set spans {}
        foreach centre $centres {
            lassign $centre x y
            set half [expr {$::reach - abs($y - $centre_y)}]
            if {$half >= 0} {
                lappend spans [list [expr {$x - $half}] [expr {$x + $half}]]
            }
        }
        set spans [lsort -integer -index 0 $spans]
        foreach range $ranges {
            lassign $range low high
            set needed [expr {$low + $::site_width / 2}]
            foreach span $spans {
                lassign $span from to
                if {$from > $needed} {
                    break
                }
                set needed [expr {max($needed, $to + 1)}]
            }
            if {$needed <= $high - $::site_width / 2} {
                return [list $needed $centre_y]
            }
        }
    }
    return {}
}

# Lay a diamond lattice over the core and keep the points that fall on rows
set core [$block getCoreArea]
set centres {}
set line 0
for {set y [$core yMin]} {$y < [$core yMax] + $pitch_y} {incr y $pitch_y} {
    set offset [expr {($line % 2) * $pitch_y}]
    for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax] + $pitch_y} {incr x $pitch_x} {
        lassign [snap_to_rows $x $y] snapped_x snapped_y
        set crowded 0
        foreach centre $centres {
            lassign $centre other_x other_y
            if {abs($snapped_x - $other_x) + abs($snapped_y - $other_y) < $pitch_y} {
                set crowded 1
            }
        }
        if {!$crowded && abs($snapped_x - $x) + abs($snapped_y - $y) <= $pitch_y} {
            lappend centres [list $snapped_x $snapped_y]
        }
    }
    incr line
}
set lattice [llength $centres]

# Add groups where the lattice leaves sites beyond reach, beside macros and
# at the edges of the channels
while {[llength [set gap [first_uncovered $centres]]] > 0} {
    lassign $gap x y
    set centre [snap_to_rows [expr {$x + $reach / 2}] [expr {$y + $reach / 2}]]
    lassign $centre centre_x centre_y
    if {abs($centre_x - $x) + abs($centre_y - $y) > $reach} {
        set centre [snap_to_rows $x $y]
    }
    lappend centres $centre
}
puts "spares: [llength $centres] groups, $lattice on the lattice"

# Place one group around each centre, in four rows of about 3 um
proc place_group {index centre} {
    global db block group_cells tie_master row_height
    lassign $centre centre_x centre_y
    set prefix [format "spare_g%02d" $index]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind master_name count} $group_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set number 0} {$number < $count} {incr number} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }
    }

    # Lay the cells out left to right, four rows high
    set row_width [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
    set x 0
    set row 0
    set base_x [expr {$centre_x - $row_width / 2}]
    set base_y [expr {$centre_y - 2 * $row_height}]
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$x > 0 && $x + $width > $row_width} {
            set x 0
            incr row
        }
        $inst setLocation [expr {$base_x + $x}] [expr {$base_y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr x $width
    }

    $tie_net setDoNotTouch 1

    # Keep every spare but the flops from the repair stages. A flop stays free
    # until the clock tree is built, because the tree builder stops on a
    # dont_touch flop.
    foreach inst $members {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    return [llength $members]
}

set count 0
set area 0
set index 0
foreach centre $centres {
    incr count [place_group $index $centre]
    incr index
}
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
}
puts [format "spares: %d cells, %.1f um2" $count [expr {double($area) / $dbu / $dbu}]]

save_stage build/flow/results/3_2_spares.odb
