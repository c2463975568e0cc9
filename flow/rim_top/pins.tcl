# ============================================================================
# pins.tcl
# Port placement of rim_top
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

# Pitches are whole numbers of routing tracks: two on the sample edges, six
# at the foot
proc track_step {layer axis} {
    set grid [$::plan::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$grid eq "NULL"} { error "pins: no tracks on $layer" }
    lassign [$grid getGridPattern$axis 0] origin count step
    expr {$step / double($::plan::dbu)}
}

set sample_layer Metal3
set south_layer  Metal2
set sample_pitch [expr {2 * [track_step $sample_layer Y]}]
set south_pitch  [expr {6 * [track_step $south_layer X]}]

proc port_names {pattern} {
    set names {}
    foreach bterm [$::plan::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

# ----------------------------------------------------------------------------
# Sample buses, west and east edges of the band
# ----------------------------------------------------------------------------

# Input and output bit i share one y, so each pass-through bit runs straight
# across the die
set sample_bits [concat smp_in_valid [port_names {smp_in_data*}]]
set sample_span [expr {$sample_pitch * ([llength $sample_bits] - 1)}]
set sample_y0   [expr {$::plan::centre_y - $sample_span / 2}]

foreach name $sample_bits index [lsearch -all $sample_bits *] {
    set y [expr {$sample_y0 + $index * $sample_pitch}]
    set twin [string map {smp_in_ smp_out_} $name]
    place_pin -pin_name $name -layer $sample_layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $twin -layer $sample_layer -location [list $::plan::die_w $y] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Control, AXI and scan, south edge at the foot of the spine
# ----------------------------------------------------------------------------

# Clocks sit at the middle of the foot. The write side and scan inputs run
# west from them, the read side and scan outputs east.
set west_side [concat \
    [lreverse [port_names {scan_in*}]] \
    [port_names {s_axi_aw*}] [port_names {s_axi_w*}] [port_names {s_axi_b*}] \
    frame_strobe scan_mode rst_n clk]
set east_side [concat \
    aclk aresetn scan_en irq \
    [port_names {s_axi_ar*}] [port_names {s_axi_r*}] \
    [port_names {scan_out*}]]

set room [expr {($::plan::spine_ux - $::plan::spine_lx) / 2 - 10}]
set count [expr {max([llength $west_side], [llength $east_side])}]
if {$count * $south_pitch > $room} {
    error "pins: $count ports need [expr {$count * $south_pitch}] um of the foot, which has $room"
}

foreach name [lreverse $west_side] index [lsearch -all $west_side *] {
    set x [expr {$::plan::centre_x - ($index + 0.5) * $south_pitch}]
    place_pin -pin_name $name -layer $south_layer -location [list $x 0] -force_to_die_boundary
}
foreach name $east_side index [lsearch -all $east_side *] {
    set x [expr {$::plan::centre_x + ($index + 0.5) * $south_pitch}]
    place_pin -pin_name $name -layer $south_layer -location [list $x 0] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set loose {}
foreach bterm [$::plan::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose]} { error "pins: [llength $loose] ports left unplaced: [lrange $loose 0 9]" }
