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

# Read-data registers
# Each register that A_DOUT drives is fixed in the top two rows of the
# channel under its pin, above the channel's blockage. Left to the global placer, the registers drifted toward
# their loads and the read path, already 5.6 ns long, missed by a wire.
set site_width [[$row getSite] getWidth]
set row_count  2
set row_orient [dict create]
foreach any_row [$block getRows] {
    dict set row_orient [lindex [$any_row getOrigin] 1] [$any_row getOrient]
}
set fixed 0
foreach inst $column {
    set box [$inst getBBox]
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_x [lindex [$iterm getAvgXY] 1]
        foreach load [[$iterm getNet] getITerms] {
            set load_inst [$load getInst]
            if {$load_inst ne $inst && [[$load getMTerm] getName] eq "D"
                    && [[$load_inst getMaster] isSequential]} {
                lappend registers [list $pin_x $load_inst]
            }
        }
    }
    set cursors [lrepeat $row_count [$box xMin]]
    foreach entry [lsort -integer -index 0 $registers] {
        lassign $entry pin_x register
        set width [[$register getMaster] getWidth]
        set want  [expr {(($pin_x - $width / 2 - [$box xMin]) / $site_width) * $site_width + [$box xMin]}]
        set best -1
        for {set index 0} {$index < $row_count} {incr index} {
            set x [expr {max($want, [lindex $cursors $index])}]
            if {$best < 0 || $x < $best_x} {
                set best $index
                set best_x $x
            }
        }
        set y [expr {[$box yMin] - ($best + 1) * $row_height}]
        $register setOrient [dict get $row_orient $y]
        $register setLocation $best_x $y
        $register setPlacementStatus FIRM
        lset cursors $best [expr {$best_x + $width}]
        incr fixed
    }
}
puts "macro_place: $fixed read-data registers fixed in the pin channels"

# Pin channels
foreach inst $column {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
                      [$box xMin] [expr {[$box yMin] - $channel}] \
                      [$box xMax] [expr {[$box yMin] - $row_count * $row_height}]]
    $blockage setMaxDensity $channel_density
}

foreach entry $placed {
    puts [format "macro_place: %-48s R0 at (%.2f, %.2f)" {*}$entry]
}
