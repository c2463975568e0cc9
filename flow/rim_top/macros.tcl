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
# at the east end of the pin edge in R0, faces the spine. Copy n is found by
# its master and the index in its name (u_beam<n> or g_beam[<n>], the
# bracket escaped or not).
set beam_x_west  $plan::core_lx
set beam_x_east  $plan::spine_ux
set beam_y_south $plan::core_ly
set beam_y_north $plan::band_uy

set beam_places [dict create \
    0 [list $beam_x_west $beam_y_north R0] \
    1 [list $beam_x_east $beam_y_north MY] \
    2 [list $beam_x_west $beam_y_south MX] \
    3 [list $beam_x_east $beam_y_south R180]]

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

# North half from the band upwards, south half from the band downwards.
# The FFT store reads every capture buffer, so it sits next to the band in
# the middle of the capture stack. The peak list is lowest, next to the AXI
# pins. Pins lie on each SRAM's south edge, so every SRAM sits at the top of
# its slot with the pin channel below it.
set north [lrange $captures 0 4]
set south [concat $fft [lrange $captures 5 7] $peaks]

set row_height 3.78
set site_width 0.48
set sram_w [expr {[[[lindex $srams 0] getMaster] getWidth] / double($plan::dbu)}]
set sram_h [expr {[[[lindex $srams 0] getMaster] getHeight] / double($plan::dbu)}]
set sram_x [expr {round(($plan::centre_x - $sram_w / 2) / $site_width) * $site_width}]

# The FFT store's write data wraps round its corner to the pins below, so
# the south stack keeps a gap to the band
set south_gap  $::env(RIM_TOP_SOUTH_GAP)
set south_top  [expr {$plan::band_ly - $south_gap}]
set north_slot [expr {($plan::core_uy - $plan::band_uy) / [llength $north]}]
set south_slot [expr {($south_top - $plan::core_ly) / [llength $south]}]
if {$north_slot < $sram_h + 40 || $south_slot < $sram_h + 40} {
    error "macros: SRAM slots of $north_slot and $south_slot um leave less than 40 um of pin channel"
}

foreach inst $north index [lsearch -all $north *] {
    set top [expr {$plan::band_uy + ($index + 1) * $north_slot}]
    set y [expr {floor(($top - $sram_h) / $row_height) * $row_height}]
    place_fixed $inst $sram_x $y R0
}
foreach inst $south index [lsearch -all $south *] {
    set top [expr {$south_top - $index * $south_slot}]
    set y [expr {floor(($top - $sram_h) / $row_height) * $row_height}]
    place_fixed $inst $sram_x $y R0
}

foreach inst [concat $north $south] {
    set box [$inst getBBox]
    puts [format "macros: %-40s %8.2f %8.2f" [$inst getName] \
        [expr {[$box xMin] / double($plan::dbu)}] [expr {[$box yMin] / double($plan::dbu)}]]
}
