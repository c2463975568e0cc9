# ============================================================================
# crossings.tcl
# Nets that must cross the spine's SRAM stacks
# ============================================================================

# Every SRAM in the spine blocks Metal1 to Metal4 over its width, so a net
# with pins above and below an SRAM's middle passes it upright in one of
# the channels beside the stack. The count at each SRAM, and across the
# band at the spine's edges, sizes the spine and the band.
read_db $::env(CROSSINGS_DB)
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Pin locations of each signal net
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [string match clknet* [$net getName]]} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] > 1} {
        lappend nets [list [$net getName] $points]
    }
}

# Upright crossings at each SRAM's middle, within the spine
set spine_lx [expr {round($plan::spine_lx * $dbu)}]
set spine_ux [expr {round($plan::spine_ux * $dbu)}]
set report [open $::env(CROSSINGS_REPORT) w]
puts $report [format "%-44s %9s %9s" "cut" "y_um" "nets"]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "rim_beam"} {
        continue
    }
    set box [$inst getBBox]
    set cut [expr {([$box yMin] + [$box yMax]) / 2}]
    set count 0
    foreach entry $nets {
        set below 0
        set above 0
        foreach point [lindex $entry 1] {
            if {[lindex $point 1] < $cut} { set below 1 } else { set above 1 }
        }
        if {$below && $above} {
            set inside 0
            foreach point [lindex $entry 1] {
                if {[lindex $point 0] >= $spine_lx && [lindex $point 0] <= $spine_ux} { set inside 1 }
            }
            if {$inside} { incr count }
        }
    }
    puts $report [format "%-44s %9.1f %9d" [$inst getName] [expr {$cut / double($dbu)}] $count]
}

# Sideways crossings of the spine's edges within the band
set band_ly [expr {round($plan::band_ly * $dbu)}]
set band_uy [expr {round($plan::band_uy * $dbu)}]
foreach {name edge} [list spine_west_edge $spine_lx spine_east_edge $spine_ux] {
    set count 0
    foreach entry $nets {
        set west 0
        set east 0
        foreach point [lindex $entry 1] {
            if {[lindex $point 0] < $edge} { set west 1 } else { set east 1 }
        }
        if {$west && $east} { incr count }
    }
    puts $report [format "%-44s %9.1f %9d" $name [expr {$edge / double($dbu)}] $count]
}
close $report
