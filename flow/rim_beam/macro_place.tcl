# ============================================================================
# macro_place.tcl
# SRAM column and pin channels of rim_beam
# ============================================================================

# The four 256x64 SRAMs form one column in the north-west corner of the
# core, unrotated, so their pins face south toward the logic. The history
# SRAM is lowest, next to the logic that writes it, and the accumulators of
# references 0 to 2 stand above it in order. A pin channel below each SRAM
# holds its read-data and input registers and the logic between them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set channel_height $::env(SRAM_CHANNEL_HEIGHT)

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

# Column, top down. The column stands SRAM_WEST_GAP (um, snapped to the
# site) east of the core's west edge, a strip kept free of cells for the
# nets that the logic south of the column sends to the pin channels
# between the SRAMs, which must pass the column at one of its ends. With
# the column flush or up to 17 um from the edge, global routing overflowed
# in that strip.
set site_w [[$row getSite] getWidth]
set gap    [expr {int(ceil($::env(SRAM_WEST_GAP) * $dbu / double($site_w))) * $site_w}]
set x      [expr {[$core xMin] + $gap}]
set top    [$core yMax]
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


# Registers at the pins
# Each register that A_DOUT drives is fixed in the top two rows of the
# channel under its pin, and each register that drives an input pin, also
# through one gate, in the rows below those, under the middle of its pins.
# Left to the global placer, the read registers drifted toward their loads
# and the input registers toward their sources, and the wires to the pins
# missed the read path and the pins' slew limit.
set site_width  [[$row getSite] getWidth]
set read_rows   2
set input_rows  $::env(SRAM_INPUT_ROWS)
set row_orient  [dict create]
foreach any_row [$block getRows] {
    dict set row_orient [lindex [$any_row getOrigin] 1] [$any_row getOrient]
}

proc driving_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential]} {
            lappend registers $driver
            continue
        }
        foreach input [$driver getITerms] {
            if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} {
                continue
            }
            foreach source [[$input getNet] getITerms] {
                if {[$source getIoType] eq "OUTPUT" && [[[$source getInst] getMaster] isSequential]} {
                    lappend registers [$source getInst]
                }
            }
        }
    }
    return $registers
}

# The rows end at the core edge, not at the SRAM's, so the last registers
# of a crowded row may stand east of the SRAM.
proc fix_in_rows {entries box first count row_height site_width row_orient limit} {
    set cursors [lrepeat $count [$box xMin]]
    set fixed 0
    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry pin_x register
        set width [[$register getMaster] getWidth]
        set want  [expr {(($pin_x - $width / 2 - [$box xMin]) / $site_width) * $site_width + [$box xMin]}]
        set want  [expr {max($want, [$box xMin])}]
        set best -1
        for {set index 0} {$index < $count} {incr index} {
            set x [expr {max($want, [lindex $cursors $index])}]
            if {$best < 0 || $x < $best_x} {
                set best $index
                set best_x $x
            }
        }
        if {$best_x + $width > $limit} {
            error "macro_place: no room for [$register getName] in the channel"
        }
        set y [expr {[$box yMin] - ($first + $best + 1) * $row_height}]
        $register setOrient [dict get $row_orient $y]
        $register setLocation $best_x $y
        $register setPlacementStatus FIRM
        lset cursors $best [expr {$best_x + $width}]
        incr fixed
    }
    return $fixed
}

set read_fixed  0
set input_fixed 0
set pin_registers [dict create]
foreach inst $column {
    set box [$inst getBBox]
    set reads {}
    set input_pins [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_x [lindex [$iterm getAvgXY] 1]
        set pin [[$iterm getMTerm] getName]

        # The kit's view limits A_DOUT to 6.4e-14 pF, which no wire meets, so
        # the repairs would put a buffer on every read net and the placer could
        # move it far away. The register sits at the pin, so the net stays as drawn.
        if {[string match A_DOUT* $pin]} {
            $net setDoNotTouch 1
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {$load_inst ne $inst && [[$load getMTerm] getName] eq "D"
                        && [[$load_inst getMaster] isSequential]} {
                    lappend reads [list $pin_x $load_inst]
                }
            }
            continue
        }
        if {[$iterm getIoType] ne "INPUT" || [string match A_BIST* $pin]} {
            continue
        }
        set registers [driving_registers $net]
        if {$registers eq {}} {
            continue
        }
        foreach register $registers {
            dict lappend input_pins $register $pin_x
        }

        # The placer put the buffers that timed placement gave these nets far
        # from both ends. They keep no buffer until hold repair, which frees
        # the nets marked hold_release.
        $net setDoNotTouch 1
        odb::dbBoolProperty_create $net hold_release 1
    }
    set inputs {}
    dict for {register xs} $input_pins {
        set mean [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        lappend inputs [list $mean $register]
    }
    dict set pin_registers $inst [list [lmap entry $reads {lindex $entry 1}] [dict keys $input_pins]]
    incr read_fixed  [fix_in_rows $reads $box 0 $read_rows $row_height $site_width $row_orient [$core xMax]]
    incr input_fixed [fix_in_rows $inputs $box $read_rows $input_rows $row_height $site_width $row_orient [$core xMax]]
}
puts "macro_place: $read_fixed read-data and $input_fixed input registers fixed in the pin channels"

# Channel logic
# The gates between an SRAM's own pin registers, the fan-out of its read
# registers and the fan-in of its input registers, are kept in its channel
# by an inclusive region. The placer sees only the short vertical distance
# to the next channel, and gates that it put there were wired round the
# SRAM between, about a millimetre for each hop.
proc cone_gates {start_iterms direction depth} {
    set gates [dict create]
    set frontier $start_iterms
    for {set level 0} {$level < $depth && $frontier ne {}} {incr level} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential] || [dict exists $gates $inst]} {
                    continue
                }
                set wanted [expr {$direction eq "in" ? "OUTPUT" : "INPUT"}]
                if {[$other getIoType] ne $wanted} {
                    continue
                }
                dict set gates $inst 1
                foreach pin [$inst getITerms] {
                    if {[$pin getIoType] eq [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}]} {
                        lappend next $pin
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $gates]
}

# A gate in the cones of several SRAMs, such as the rank's read request,
# stays free.
set cone_depth $::env(SRAM_CONE_DEPTH)
set cone_owner [dict create]
foreach inst $column {
    lassign [dict get $pin_registers $inst] reads inputs
    set starts_out [lmap register $reads {$register findITerm Q}]
    set starts_in  [lmap register $inputs {$register findITerm D}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            lappend starts_in $iterm
        }
    }
    foreach gate [lsort -unique [concat [cone_gates $starts_out out $cone_depth] [cone_gates $starts_in in $cone_depth]]] {
        dict lappend cone_owner $gate $inst
    }
}

# Then every cell whose loads all lie in the channel joins it, registers
# and clock gates too, so the SRAM's own pipeline follows its pins.
proc loads_within {cell members} {
    foreach iterm [$cell getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {$other ne $cell && ![dict exists $members $other]} {
                return 0
            }
        }
    }
    return 1
}

set join_rounds $::env(SRAM_JOIN_ROUNDS)
foreach inst $column {
    set box [$inst getBBox]
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
    set region [odb::dbRegion_create $block ${name}_channel]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]
    set group [odb::dbGroup_create $region ${name}_channel]

    set members [dict create $inst 1]
    foreach register [concat {*}[dict get $pin_registers $inst]] {
        dict set members $register 1
    }
    dict for {gate owners} $cone_owner {
        if {$owners eq [list $inst]} {
            dict set members $gate 1
            $group addInst $gate
        }
    }
    set kept [expr {[dict size $members] - 1}]
    for {set round 0} {$round < $join_rounds} {incr round} {
        set joined 0
        foreach member [dict keys $members] {
            foreach iterm [$member getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"
                        || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach source [[$iterm getNet] getITerms] {
                    set cell [$source getInst]
                    if {[$source getIoType] ne "OUTPUT" || [dict exists $members $cell]
                            || [$cell getGroup] ne "NULL" || [$cell isFixed]
                            || [dict exists $cone_owner $cell]} {
                        continue
                    }
                    if {[loads_within $cell $members]} {
                        dict set members $cell 1
                        $group addInst $cell
                        incr joined
                    }
                }
            }
        }
        if {$joined == 0} {
            break
        }
    }
    puts "macro_place: [expr {[dict size $members] - 1}] cells kept in the channel of [$inst getName]"
}

foreach entry $placed {
    puts [format "macro_place: %-48s R0 at (%.2f, %.2f)" {*}$entry]
}
