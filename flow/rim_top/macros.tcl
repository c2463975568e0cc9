# ============================================================================
# macros.tcl
# Partition and SRAM placement of rim_top
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [plan::to_dbu $x] [plan::to_dbu $y]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Partitions in the quadrants
# ----------------------------------------------------------------------------

# Each copy is turned so that its pin edge faces the band and its clock pin,
# at the east end of the pin edge in R0, faces the spine
set beam_places [dict create \
    0 [list $plan::core_lx  $plan::band_uy R0] \
    1 [list $plan::spine_ux $plan::band_uy MY] \
    2 [list $plan::core_lx  $plan::core_ly MX] \
    3 [list $plan::spine_ux $plan::core_ly R180]]

set beams [dict create]
foreach inst [$plan::block getInsts] {
    if {[[$inst getMaster] getName] ne "rim_beam"} continue
    if {![regexp {(?:u_beam|g_beam\\?\[)([0-3])} [$inst getName] -> index] || [dict exists $beams $index]} {
        error "macros: cannot tell which partition copy [$inst getName] is"
    }
    dict set beams $index $inst
}
if {[dict size $beams] != 4} { error "macros: [dict size $beams] rim_beam instances found, 4 expected" }

dict for {index inst} $beams {
    place_fixed $inst {*}[dict get $beam_places $index]
}

# ----------------------------------------------------------------------------
# SRAM stacks in the spine
# ----------------------------------------------------------------------------

set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set srams {}
foreach inst [$plan::block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}

proc pick {srams pattern} {
    set found {}
    foreach inst $srams {
        if {[regexp -nocase -- $pattern [$inst getName]]} { lappend found [list [$inst getName] $inst] }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

set captures [pick $srams {captur}]
set fft      [pick $srams {fft}]
set peaks    [pick $srams {peak|result}]
if {[llength $captures] != 8 || [llength $fft] != 1 || [llength $peaks] != 1 || [llength $srams] != 10} {
    error "macros: expected 8 capture, 1 FFT and 1 peak-list SRAMs of 10, found [llength $captures], [llength $fft], [llength $peaks] of [llength $srams]"
}

# The read multiplexer of the capture buffers joins buffers 0 and 1, 2 and
# 3, 4 and 5, 6 and 7 in one gate each, so the members of a pair stand
# next to each other. The south stack carries the AXI and scan ports as
# well, so it holds only capture buffers, and the FFT store and peak list,
# whose logic lies in the bay, stand nearest the band in the north.
set north [concat $fft $peaks [lrange $captures 0 2]]
set south [lrange $captures 3 7]

set row_height 3.78
set site_width 0.48
set sram_w [expr {[[[lindex $srams 0] getMaster] getWidth] / double($plan::dbu)}]
set sram_h [expr {[[[lindex $srams 0] getMaster] getHeight] / double($plan::dbu)}]
set sram_x [expr {round(($plan::centre_x - $sram_w / 2) / $site_width) * $site_width}]

# Each stack stands against the die edge with pin channels of the least
# height, which leaves a bay between the stack and the band for the logic
# that the stack serves
set channel $::env(RIM_TOP_PIN_CHANNEL)
if {$channel < 40} { error "macros: pin channel of $channel um is under 40 um" }

set top $plan::core_uy
foreach inst [lreverse $north] {
    set y [expr {floor(($top - $sram_h) / $row_height) * $row_height}]
    place_fixed $inst $sram_x $y R0
    set top [expr {$y - $channel}]
}
set north_bay [expr {$top + $channel - $plan::band_uy}]

set bottom [expr {$plan::core_ly + $channel}]
foreach inst [lreverse $south] {
    set y [expr {ceil($bottom / $row_height) * $row_height}]
    place_fixed $inst $sram_x $y R0
    set bottom [expr {$y + $sram_h + $channel}]
}
set south_bay [expr {$plan::band_ly - ($bottom - $channel)}]

if {$north_bay < $channel || $south_bay < 0} {
    error [format "macros: stacks leave bays of %.1f and %.1f um" $north_bay $south_bay]
}

foreach inst [concat $north $south] {
    set box [$inst getBBox]
    puts [format "macros: %-40s %8.2f %8.2f" [$inst getName] \
        [expr {[$box xMin] / double($plan::dbu)}] [expr {[$box yMin] / double($plan::dbu)}]]
}
puts [format "macros: bays of %.2f um north and %.2f um south of the band" $north_bay $south_bay]
