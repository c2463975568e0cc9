# ============================================================================
# region_adopt.tcl
# Cells standing in a region join its group
# ============================================================================

# Buffers from timed placement and repair belong to no group, and the
# legaliser moves every cell outside a group out of the regions, away from
# the nets that they serve. Each such cell whose centre lies in a region's
# box joins that region's group before legalisation.

set adopt_block [ord::get_db_block]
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

set adopt_count 0
if {$adopt_boxes ne {}} {
    foreach adopt_inst [$adopt_block getInsts] {
        if {[$adopt_inst getGroup] ne "NULL" || [$adopt_inst isFixed] || [[$adopt_inst getMaster] isBlock]} {
            continue
        }
        set adopt_bbox [$adopt_inst getBBox]
        set adopt_x [expr {([$adopt_bbox xMin] + [$adopt_bbox xMax]) / 2}]
        set adopt_y [expr {([$adopt_bbox yMin] + [$adopt_bbox yMax]) / 2}]
        foreach entry $adopt_boxes {
            lassign $entry adopt_group x_min y_min x_max y_max
            if {$adopt_x >= $x_min && $adopt_x < $x_max && $adopt_y >= $y_min && $adopt_y < $y_max} {
                $adopt_group addInst $adopt_inst
                incr adopt_count
                break
            }
        }
    }
}
puts "region_adopt: $adopt_count cells joined the group of the region they stand in"
