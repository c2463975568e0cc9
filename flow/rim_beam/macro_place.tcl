# ============================================================================
# macro_place.tcl
# SRAM column and pin channels of rim_beam
# ============================================================================

# The four 256x64 SRAMs form one column in the north-west corner of the
# core, unrotated, so their pins face south toward the logic. The history
# SRAM is lowest, next to the logic that writes it, and the accumulators of
# references 0 to 2 stand above it in order. A pin channel below each SRAM
# holds its read-data registers. A partial blockage keeps the channel's
# density low, so the registers fit beside the wires that leave the pins.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set channel_height  $::env(SRAM_CHANNEL_HEIGHT)
set channel_density $::env(SRAM_CHANNEL_DENSITY)

# SRAMs, lowest first
set history {}
set accumulators {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match $::env(SRAM_HISTORY_PATTERN) [$inst getName]]} {
        lappend history $inst
    } else {
        lappend accumulators $inst
    }
}
if {[llength $history] != 1 || [llength $accumulators] != 3} {
    error "macro_place: expected 1 history and 3 accumulator SRAMs,\
           found [llength $history] and [llength $accumulators]"
}
set accumulators [lmap entry [lsort -dictionary -index 0 [lmap inst $accumulators {list [$inst getName] $inst}]] {
    lindex $entry 1
}]
set column [concat $history $accumulators]

# Row grid
set row        [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set row_origin [lindex [$row getOrigin] 1]
set channel    [expr {int(ceil($channel_height * $dbu / double($row_height))) * $row_height}]

# Column, top down
set x   [$core xMin]
set top [$core yMax]
set placed {}
foreach inst [lreverse $column] {
    set height [[$inst getMaster] getHeight]
    set y [expr {$top - $height}]
    set y [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set top [expr {$y - $channel}]
    lappend placed [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Pin channels
foreach inst $column {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
                      [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]]
    $blockage setMaxDensity $channel_density
}

foreach entry $placed {
    puts [format "macro_place: %-48s R0 at (%.2f, %.2f)" {*}$entry]
}
