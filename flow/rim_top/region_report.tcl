# ============================================================================
# region_report.tcl
# Cell counts and utilization of the band and spine
# ============================================================================

read_db $::env(LEVEL_RESULTS)/3_place.odb
source [file join [file dirname [info script]] plan.tcl]

# The band spans the core's width. The spine runs from the core's foot to
# its head, less the band, so the centre square counts once.
set areas [dict create \
    band  [list [list $plan::core_lx $plan::band_ly $plan::core_ux $plan::band_uy]] \
    spine [list [list $plan::spine_lx $plan::core_ly $plan::spine_ux $plan::band_ly] \
                [list $plan::spine_lx $plan::band_uy $plan::spine_ux $plan::core_uy]]]

proc overlap {box lx ly ux uy} {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {min($bx1, $ux) - max($bx0, $lx)}]
    set dy [expr {min($by1, $uy) - max($by0, $ly)}]
    expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}
}

set dbu $plan::dbu
set report [open $::env(LEVEL_BUILD)/regions_place.txt w]
puts $report [format "%-8s %8s %12s %12s %8s" region cells cell_um2 rows_um2 util_pct]
set total_cells 0
dict for {name boxes} $areas {
    set row_area 0.0
    foreach row [$plan::block getRows] {
        set box [$row getBBox]
        foreach area $boxes {
            set row_area [expr {$row_area + [overlap $area \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]}]
        }
    }
    set cells 0
    set cell_area 0.0
    foreach inst [$plan::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        foreach area $boxes {
            lassign $area lx ly ux uy
            if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
                incr cells
                set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
                break
            }
        }
    }
    incr total_cells $cells
    set line [format "%-8s %8d %12.1f %12.1f %8.1f" $name $cells $cell_area $row_area \
        [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]
    puts $report $line
    puts "region_report: $line"
}

# Every standard cell lies in the band or the spine
set placed 0
foreach inst [$plan::block getInsts] {
    if {![[$inst getMaster] isBlock]} { incr placed }
}
puts $report [format "%-8s %8d" all $placed]
close $report
if {$total_cells != $placed} {
    error "region_report: [expr {$placed - $total_cells}] cells lie outside the band and the spine"
}
