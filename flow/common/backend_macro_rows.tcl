# ============================================================================
# backend_macro_rows.tcl
# Rows and rails that abut a macro's edge are cut back
# ============================================================================

# A row that ends exactly at a macro's lower or upper edge leaves its outer
# rail, and the rail pins of every cell in it, half a rail width inside the
# macro, where they short with its Metal1. Over the macro's width and its
# halo on each side, each such row is taken out together with that rail.
# Its cells, fixed ones too, are legalised into the rows beside it by the
# next detailed placement, and the fill cells later keep out of it as well.
# A row that starts less than BACKEND_MACRO_ROW_CLEARANCE above a macro's
# upper edge goes too: a cell's n-well reaches 0.39 um below its row, and
# rule NW.b1 wants 1.8 um to the SRAM's own n-well, which an SRAM top edge
# 2.18 um below the next row boundary missed by 0.01 um.
set macro_rows_block [ord::get_db_block]
set macro_rows_boxes {}
foreach macro_rows_inst [$macro_rows_block getInsts] {
    if {[[$macro_rows_inst getMaster] isBlock]} {
        set bbox [$macro_rows_inst getBBox]
        lappend macro_rows_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
}

# Rows
set macro_rows_halo [expr {round($::env(BACKEND_MACRO_HALO) * [$macro_rows_block getDbUnitsPerMicron])}]
set macro_rows_clear [expr {round($::env(BACKEND_MACRO_ROW_CLEARANCE) * [$macro_rows_block getDbUnitsPerMicron])}]
set macro_rows_cut {}
foreach row [$macro_rows_block getRows] {
    set bbox [$row getBBox]
    lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] x1 y1 x2 y2
    foreach macro $macro_rows_boxes {
        lassign $macro mx1 my1 mx2 my2
        if {$x2 <= $mx1 || $x1 >= $mx2 || !($y2 == $my1 || ($y1 >= $my2 && $y1 - $my2 < $macro_rows_clear))} {
            continue
        }
        set edge [expr {$y2 == $my1 ? $y2 : $y1}]

        # The row outside the macro's width keeps the floorplan's macro halo,
        # which also keeps the cells' n-wells 1.8 um from the macro's (NW.b1)
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        lassign [$row getOrigin] origin_x origin_y
        set west [expr {$x1 + (($mx1 - $macro_rows_halo - $x1) / $site_width) * $site_width}]
        set east [expr {$x1 + (($mx2 + $macro_rows_halo - $x1 + $site_width - 1) / $site_width) * $site_width}]

        # Cells of the row in the cut
        foreach inst [$macro_rows_block getInsts] {
            set box [$inst getBBox]
            if {[[$inst getMaster] isBlock] || [$box yMin] != $y1 || [$box xMax] <= $west || [$box xMin] >= $east} {
                continue
            }
            $inst setPlacementStatus PLACED
        }

        odb::dbRow_destroy $row
        if {$west > $x1} {
            odb::dbRow_create $macro_rows_block ${name}_west $site $x1 $origin_y $orient $direction \
                [expr {($west - $x1) / $site_width}] $site_width
        }
        if {$east < $x2} {
            odb::dbRow_create $macro_rows_block ${name}_east $site $east $origin_y $orient $direction \
                [expr {($x2 - $east) / $site_width}] $site_width
        }
        lappend macro_rows_cut [list [expr {max($west, $x1)}] [expr {min($east, $x2)}] $edge]
        break
    }
}

# Rails along the cut edge
set macro_rows_rails 0
foreach net [$macro_rows_block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "FOLLOWPIN"} {
                continue
            }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            foreach cut $macro_rows_cut {
                lassign $cut mx1 mx2 edge
                if {$x2 <= $mx1 || $x1 >= $mx2 || $y1 >= $edge || $y2 <= $edge} {
                    continue
                }
                set layer [$box getTechLayer]
                odb::dbSBox_destroy $box
                if {$x1 < $mx1} {
                    odb::dbSBox_create $swire $layer $x1 $y1 $mx1 $y2 FOLLOWPIN
                }
                if {$x2 > $mx2} {
                    odb::dbSBox_create $swire $layer $mx2 $y1 $x2 $y2 FOLLOWPIN
                }
                incr macro_rows_rails
                break
            }
        }
    }
}
puts "backend_macro_rows: [llength $macro_rows_cut] rows and $macro_rows_rails rails cut back at macro edges"
