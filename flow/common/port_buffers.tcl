# ============================================================================
# port_buffers.tcl
# Port buffers kept from buffer removal
# ============================================================================

# The setup repairs remove buffers that they find in the way, and in run
# BG12 the repair at placement took the input buffer of cfg_gain_shift[2],
# which sign-off asks for at every port. A buffer that stands alone on a
# port's net is kept from the placement's repair on. Its nets can still be
# buffered and repaired.
set port_clock_ports {}
foreach port_clock [all_clocks] {
    foreach port_source [get_property $port_clock sources] {
        lappend port_clock_ports [get_full_name $port_source]
    }
}

# Wire lengths (um) beyond which a kept buffer drives with sg13g2_buf_4
# and sg13g2_buf_8
set port_medium_wire 150
set port_long_wire   400

set port_kept 0
set port_sized 0
set port_added 0
foreach port_bterm [[ord::get_db_block] getBTerms] {
    set port_net [$port_bterm getNet]
    if {$port_net eq "NULL" || [$port_net getSigType] ne "SIGNAL"
            || [$port_bterm getName] in $port_clock_ports} {
        continue
    }
    set port_iterms [$port_net getITerms]

    # A port wired straight to a partition's or SRAM's pin gets a buffer of
    # its own, beside the pin for an output and beside the port for an
    # input, since no repair need put one there
    set port_blocks 1
    foreach port_iterm $port_iterms {
        if {![[[$port_iterm getInst] getMaster] isBlock]} {
            set port_blocks 0
        }
    }
    if {$port_blocks && [llength $port_iterms] > 0} {
        set port_dbu [[ord::get_db_block] getDbUnitsPerMicron]
        if {[$port_bterm getIoType] eq "INPUT"} {
            set port_box [$port_bterm getBBox]
            set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $port_dbu}]
            set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $port_dbu}]
        } else {
            lassign [[lindex $port_iterms 0] getAvgXY] found port_x port_y
            set port_x [expr {$port_x / double($port_dbu)}]
            set port_y [expr {$port_y / double($port_dbu)}]
        }
        set port_new [insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets [$port_net getName]] \
                          -location [list $port_x $port_y] -buffer_name port_buffer]
        set port_net [$port_bterm getNet]
        set port_iterms [$port_net getITerms]
        incr port_added
    }

    if {[llength $port_iterms] != 1} {
        continue
    }
    set port_inst [[lindex $port_iterms 0] getInst]
    if {![string match "sg13g2_buf_*" [[$port_inst getMaster] getName]]} {
        continue
    }

    # A kept buffer is never resized, so it gets the drive of its wire now
    set port_wire $port_net
    if {[$port_bterm getIoType] eq "INPUT"} {
        set port_wire [[$port_inst findITerm X] getNet]
    }
    set port_box [$port_wire getTermBBox]
    set port_length [expr {([$port_box dx] + [$port_box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set port_drive ""
    if {$port_length > $port_long_wire} {
        set port_drive sg13g2_buf_8
    } elseif {$port_length > $port_medium_wire} {
        set port_drive sg13g2_buf_4
    }
    if {$port_drive ne "" && ![$port_inst isDoNotTouch] && [[$port_inst getMaster] getName] ni [list $port_drive sg13g2_buf_8 sg13g2_buf_16]} {
        replace_cell [get_cells -quiet [$port_inst getName]] $port_drive
        incr port_sized
    }
    $port_inst setDoNotTouch 1
    incr port_kept
}
puts "port_buffers: $port_added added at partition and SRAM pins, $port_kept kept from removal, $port_sized sized for their wire"
