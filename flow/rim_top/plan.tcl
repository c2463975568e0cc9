# ============================================================================
# plan.tcl
# Outline of partitions, band and spine of rim_top
# ============================================================================

namespace eval plan {
    variable block [ord::get_db_block]
    variable dbu   [$block getDbUnitsPerMicron]

    # Die, core and partition outline
    variable die     [$block getDieArea]
    variable core    [$block getCoreArea]
    variable die_w   [expr {[$die dx] / double($dbu)}]
    variable die_h   [expr {[$die dy] / double($dbu)}]
    variable core_lx [expr {[$core xMin] / double($dbu)}]
    variable core_ly [expr {[$core yMin] / double($dbu)}]
    variable core_ux [expr {[$core xMax] / double($dbu)}]
    variable core_uy [expr {[$core yMax] / double($dbu)}]
    variable beam    [[ord::get_db] findMaster rim_beam]
    if {$beam eq "NULL"} { error "plan: no LEF view of rim_beam is loaded" }
    variable beam_w  [expr {[$beam getWidth] / double($dbu)}]
    variable beam_h  [expr {[$beam getHeight] / double($dbu)}]

    # Partitions flush with the core corners, the spine and band between them
    variable spine_lx [expr {$core_lx + $beam_w}]
    variable spine_ux [expr {$core_ux - $beam_w}]
    variable band_ly  [expr {$core_ly + $beam_h}]
    variable band_uy  [expr {$core_uy - $beam_h}]
    variable centre_x [expr {$die_w / 2}]
    variable centre_y [expr {$die_h / 2}]

    if {$spine_ux - $spine_lx < 100 || $band_uy - $band_ly < 40} {
        error [format "plan: partitions of %.1f x %.1f um leave a spine of %.1f um and a band of %.1f um" \
            $beam_w $beam_h [expr {$spine_ux - $spine_lx}] [expr {$band_uy - $band_ly}]]
    }

    # Instances of the hierarchy by regular expression on their full names
    proc find_instances {pattern} {
        variable block
        set found {}
        foreach inst [$block getInsts] {
            if {[regexp -- $pattern [$inst getName]]} { lappend found $inst }
        }
        return $found
    }

    proc to_dbu {microns} {
        variable dbu
        expr {round($microns * $dbu)}
    }

    puts [format "plan: die %.1f x %.1f um, partitions %.1f x %.1f um, spine %.1f um, band %.1f um" \
        $die_w $die_h $beam_w $beam_h [expr {$spine_ux - $spine_lx}] [expr {$band_uy - $band_ly}]]
}
