# ============================================================================
# size_die.tcl
# Die and core sized for a standard-cell utilization
# ============================================================================

# Utilization is standard-cell area over core area less macro area. Flops
# count at the area of their scan twins, which replace them right after
# the floorplan. The core is a rectangle of FLOOR_ASPECT (height over
# width), widened or raised to FLOOR_MIN_WIDTH and FLOOR_MIN_HEIGHT where
# the macros need more, at the cost of utilization.

set size_db    [ord::get_db]
set size_block [ord::get_db_block]
set size_dbu   [$size_block getDbUnitsPerMicron]

set size_target  [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set size_aspect  $::env(FLOOR_ASPECT)
set size_margin  $::env(CORE_MARGIN)

# Scan twins
set size_twins [dict create]
set size_handle [open $::env(PLATFORM_DIR)/cells/scan_map.txt]
while {[gets $size_handle size_line] >= 0} {
    if {![regexp {^\s*(#|$)} $size_line]} {
        dict set size_twins [lindex $size_line 0] [$size_db findMaster [lindex $size_line 1]]
    }
}
close $size_handle

# Areas
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight]}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$size_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[dict exists $size_twins [$master getName]]} {
        set master [dict get $size_twins [$master getName]]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set cell_area  [expr {$cell_area / $size_dbu / $size_dbu}]
set macro_area [expr {$macro_area / $size_dbu / $size_dbu}]

# Core outline
set core_area   [expr {$cell_area / $size_target + $macro_area}]
set core_width  [expr {sqrt($core_area / $size_aspect)}]
set core_height [expr {$core_width * $size_aspect}]
if {$core_width < $::env(FLOOR_MIN_WIDTH)} {
    set core_width  $::env(FLOOR_MIN_WIDTH)
    set core_height [expr {$core_area / $core_width}]
}
if {$core_height < $::env(FLOOR_MIN_HEIGHT)} {
    set core_height $::env(FLOOR_MIN_HEIGHT)
}

set row_site "NULL"
foreach lib [$size_db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set row_site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width  [expr {[$row_site getWidth]  / double($size_dbu)}]
set site_height [expr {[$row_site getHeight] / double($size_dbu)}]

set core_width  [expr {ceil($core_width  / $site_width)  * $site_width}]
set core_height [expr {ceil($core_height / $site_height) * $site_height}]
set margin_x    [expr {ceil($size_margin / $site_width)  * $site_width}]
set margin_y    [expr {ceil($size_margin / $site_height) * $site_height}]
set die_width   [expr {$core_width  + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

# The die is sized with CORE_MARGIN on every side. Where CORE_MARGIN_X is
# set, the rows then reach that close to the die's east and west edges, so
# that the die keeps its size and the rows take the margin.
if {[info exists ::env(CORE_MARGIN_X)]} {
    set margin_x   [expr {ceil($::env(CORE_MARGIN_X) / $site_width - 1e-6) * $site_width}]
    set core_width [expr {$die_width - 2 * $margin_x}]
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set utilization [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]
set size_report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
foreach {name value} [list \
        cell_area_um2      [format %.1f $cell_area] \
        macro_area_um2     [format %.1f $macro_area] \
        core_width_um      [format %.3f $core_width] \
        core_height_um     [format %.3f $core_height] \
        die_width_um       [format %.3f $die_width] \
        die_height_um      [format %.3f $die_height] \
        utilization_pct    [format %.2f $utilization] \
        target_pct         $::env(FLOOR_UTILIZATION)] {
    puts $size_report [format "%-18s %s" $name $value]
    puts [format "size_die: %-18s %s" $name $value]
}
close $size_report
