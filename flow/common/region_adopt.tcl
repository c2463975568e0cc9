# ============================================================================
# region_adopt.tcl
# Cells standing in a region join its group
# ============================================================================

# Buffers from timed placement and repair belong to no group, and the
# legaliser moves every cell outside a group out of the regions, away from
# the nets that they serve. Each such cell whose centre lies in a region's
# box joins that region's group before legalisation. A buffer that repair
# put outside its driver's region takes the driver's group, and the
# legaliser pulled one back 1,868 um into the west pass-through region, so
# with REGION_RELEASE_OUTSIDE set every group member whose centre lies
# outside its region first leaves the group.

set adopt_block [ord::get_db_block]
set adopt_dbu   [$adopt_block getDbUnitsPerMicron]
set adopt_boxes {}
foreach adopt_group [$adopt_block getGroups] {
    set adopt_region [$adopt_group getRegion]
    if {$adopt_region eq "NULL"} {
        continue
    }
    foreach adopt_box [$adopt_region getBoundaries] {
        lappend adopt_boxes [list $adopt_group [$adopt_box xMin] [$adopt_box yMin] [$adopt_box xMax] [$adopt_box yMax]]
    }
}

proc adopt_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Members outside their region
set adopt_left 0
set adopt_release [expr {[info exists ::env(REGION_RELEASE_OUTSIDE)] && $::env(REGION_RELEASE_OUTSIDE)}]
foreach adopt_group [expr {$adopt_release ? [$adopt_block getGroups] : {}}] {
    set adopt_region [$adopt_group getRegion]
    if {$adopt_region eq "NULL"} {
        continue
    }
    foreach adopt_inst [$adopt_group getInsts] {
        if {[$adopt_inst isFixed]} {
            continue
        }
        lassign [adopt_centre $adopt_inst] adopt_x adopt_y
        set adopt_inside 0
        foreach adopt_box [$adopt_region getBoundaries] {
            if {$adopt_x >= [$adopt_box xMin] && $adopt_x < [$adopt_box xMax] && \
                $adopt_y >= [$adopt_box yMin] && $adopt_y < [$adopt_box yMax]} {
                set adopt_inside 1
                break
            }
        }
        if {!$adopt_inside} {
            $adopt_group removeInst $adopt_inst
            incr adopt_left
        }
    }
}

# Free cells in a region
set adopt_count 0
set adopt_free {}
foreach adopt_inst [$adopt_block getInsts] {
    if {[$adopt_inst getGroup] ne "NULL" || [$adopt_inst isFixed] || [[$adopt_inst getMaster] isBlock]} {
        continue
    }
    lassign [adopt_centre $adopt_inst] adopt_x adopt_y
    set adopt_found 0
    foreach entry $adopt_boxes {
        lassign $entry adopt_group x_min y_min x_max y_max
        if {$adopt_x >= $x_min && $adopt_x < $x_max && $adopt_y >= $y_min && $adopt_y < $y_max} {
            $adopt_group addInst $adopt_inst
            incr adopt_count
            set adopt_found 1
            break
        }
    }
    if {!$adopt_found} {
        lappend adopt_free $adopt_inst
    }
}

# Free cells on a blockage or a macro
#
# Repair puts buffers on a net's route wherever it runs, also on the
# keep-out beside an SRAM stack, over the SRAMs and in their halos, which
# have no rows, and the legaliser then moved them up to 700 um away to the
# nearest free rows. With REGION_ADOPT_REACH set (um), each such cell is
# moved into the nearest region box within that reach, in the spine an
# SRAM's pin channel, and joins its group.
set adopt_moved 0
set adopt_reach [expr {[info exists ::env(REGION_ADOPT_REACH)] ? $::env(REGION_ADOPT_REACH) * $adopt_dbu : 0}]
set adopt_obstacles {}
if {$adopt_reach > 0} {
    foreach adopt_blockage [$adopt_block getBlockages] {
        set adopt_box [$adopt_blockage getBBox]
        lappend adopt_obstacles [list [$adopt_box xMin] [$adopt_box yMin] [$adopt_box xMax] [$adopt_box yMax]]
    }
    foreach adopt_inst [$adopt_block getInsts] {
        if {[[$adopt_inst getMaster] isBlock] && [$adopt_inst isPlaced]} {
            set adopt_box [$adopt_inst getBBox]
            lappend adopt_obstacles [list [$adopt_box xMin] [$adopt_box yMin] [$adopt_box xMax] [$adopt_box yMax]]
        }
    }
}
foreach adopt_inst [expr {$adopt_obstacles ne {} ? $adopt_free : {}}] {
    lassign [adopt_centre $adopt_inst] adopt_x adopt_y
    set adopt_stranded 0
    foreach entry $adopt_obstacles {
        lassign $entry x_min y_min x_max y_max
        if {$adopt_x >= $x_min && $adopt_x < $x_max && $adopt_y >= $y_min && $adopt_y < $y_max} {
            set adopt_stranded 1
            break
        }
    }
    if {!$adopt_stranded} {
        continue
    }
    set adopt_best {}
    foreach entry $adopt_boxes {
        lassign $entry adopt_group x_min y_min x_max y_max
        set adopt_distance [expr {max(0, $x_min - $adopt_x, $adopt_x - $x_max) + max(0, $y_min - $adopt_y, $adopt_y - $y_max)}]
        if {$adopt_distance <= $adopt_reach && ($adopt_best eq {} || $adopt_distance < [lindex $adopt_best 0])} {
            set adopt_best [list $adopt_distance {*}$entry]
        }
    }
    if {$adopt_best eq {}} {
        continue
    }
    lassign $adopt_best adopt_distance adopt_group x_min y_min x_max y_max
    set adopt_bbox [$adopt_inst getBBox]
    $adopt_inst setLocation \
        [expr {min(max([$adopt_bbox xMin], $x_min), $x_max - [$adopt_bbox getDX])}] \
        [expr {min(max([$adopt_bbox yMin], $y_min), $y_max - [$adopt_bbox getDY])}]
    $adopt_group addInst $adopt_inst
    incr adopt_moved
}

puts "region_adopt: $adopt_left cells left a region they stand outside, $adopt_count joined the group of the\
region they stand in, $adopt_moved moved off a blockage or macro into a region"
