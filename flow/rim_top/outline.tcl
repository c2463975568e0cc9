# ============================================================================
# outline.tcl
# Die of rim_top from partition outline and measured area
# ============================================================================

# The partitions fill the four quadrants of the core. The band between them
# keeps its planned height, and the spine widens beyond its least width only
# when the top's cells need more room at the target utilization.

set outline_block [ord::get_db_block]
set outline_dbu   [$outline_block getDbUnitsPerMicron]

set band_height    $::env(RIM_TOP_BAND_HEIGHT)
set spine_least    $::env(RIM_TOP_SPINE_WIDTH)
set utilization    [expr {$::env(RIM_TOP_UTILIZATION) / 100.0}]
set margin_x       $::env(RIM_TOP_MARGIN_X)
set margin_y       $::env(RIM_TOP_MARGIN_Y)
set die_limit      $::env(RIM_TOP_DIE_LIMIT_MM2)
set site_width     0.48
set row_height     3.78

# Measured areas
set beam [[ord::get_db] findMaster rim_beam]
if {$beam eq "NULL"} { error "outline: no LEF view of rim_beam is loaded" }
set beam_w [expr {[$beam getWidth]  / double($outline_dbu)}]
set beam_h [expr {[$beam getHeight] / double($outline_dbu)}]

# Flops count at the area of the scan twins that replace them after the
# floorplan
set scan_twins [dict create]
set scan_map [open $::env(PLATFORM_DIR)/cells/scan_map.txt]
while {[gets $scan_map line] >= 0} {
    if {![regexp {^\s*(#|$)} $line]} {
        dict set scan_twins [lindex $line 0] [[ord::get_db] findMaster [lindex $line 1]]
    }
}
close $scan_map

set cell_area 0.0
set sram_area 0.0
foreach inst [$outline_block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [dict get $scan_twins [$master getName]]
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $outline_dbu / $outline_dbu}]
    if {[$master getName] eq "rim_beam"} continue
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Spine from the free area the top's cells need
set core_h     [expr {ceil((2 * $beam_h + $band_height) / $row_height) * $row_height}]
set spine_need [expr {($cell_area / $utilization + $sram_area - 2 * $beam_w * $band_height) / ($core_h - $band_height)}]
# The quotient by the site width is not exact in floating point, so a
# width already on the site grid is kept, not rounded up a site
set spine      [expr {ceil(max($spine_least, $spine_need) / $site_width - 1e-6) * $site_width}]
set core_w     [expr {2 * $beam_w + $spine}]
set die_w      [expr {$core_w + 2 * $margin_x}]
set die_h      [expr {$core_h + 2 * $margin_y}]
set die_mm2    [expr {$die_w * $die_h / 1e6}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

set free_area [expr {$core_w * $core_h - 4 * $beam_w * $beam_h - $sram_area}]
set outline_report [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
foreach {name value} [list \
        partition_um        [format "%.2f x %.2f" $beam_w $beam_h] \
        cell_area_um2       [format %.1f $cell_area] \
        sram_area_um2       [format %.1f $sram_area] \
        spine_need_um       [format %.1f $spine_need] \
        spine_um            [format %.2f $spine] \
        band_um             [format %.2f [expr {$core_h - 2 * $beam_h}]] \
        die_um              [format "%.2f x %.2f" $die_w $die_h] \
        die_mm2             [format %.3f $die_mm2] \
        aspect              [format %.3f [expr {$die_w / $die_h}]] \
        top_free_area_um2   [format %.1f $free_area] \
        top_utilization_pct [format %.1f [expr {100 * $cell_area / $free_area}]] \
        die_limit_mm2       $die_limit \
        die_limit_met       [expr {$die_mm2 <= $die_limit ? "yes" : "no"}]] {
    puts $outline_report [format "%-20s %s" $name $value]
    puts [format "outline: %-20s %s" $name $value]
}
close $outline_report

# An oversized die is still laid out, so the top's own placement and timing
# can be judged; check-outline-rim_top fails on it.
if {$die_mm2 > $die_limit} {
    puts [format "outline: die of %.3f mm2 is over the %.1f mm2 limit" $die_mm2 $die_limit]
}
