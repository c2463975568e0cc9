# ============================================================================
# sram_clock.tcl
# Early clock at the SRAMs, taken near the tree's root
# ============================================================================

# An SRAM holds its inputs about 1 ns after its clock at the slow corner
# and 0.4 ns at the fast one, which cost two to eight delay cells at every
# input when it was clocked with the registers that feed it. Each SRAM's
# clock pin is moved from its leaf onto a buffer of its own beside the
# SRAM, fed from the tree SRAM_CLOCK_LEVEL nets below the clock port. The
# read data gain the same time, and the inputs had over 4 ns of setup to
# spare (run AC1).

set sram_clock_block [ord::get_db_block]
set sram_clock_level $::env(SRAM_CLOCK_LEVEL)
set sram_clock_cell  [lindex [lsearch -all -inline $::env(CTS_BUF_LIST) sg13g2_buf_*] end]
set sram_clock_master [[ord::get_db] findMaster $sram_clock_cell]

proc sram_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc sram_clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

set sram_clock_moved 0
foreach sram_clock_inst [$sram_clock_block getInsts] {
    if {[[$sram_clock_inst getMaster] getType] ne "BLOCK"
            || ![string match "RM_IHPSG13_*" [[$sram_clock_inst getMaster] getName]]} {
        continue
    }
    set sram_clock_pin [$sram_clock_inst findITerm A_CLK]
    if {$sram_clock_pin eq "NULL" || [$sram_clock_pin getNet] eq "NULL"} {
        error "sram_clock: [$sram_clock_inst getName] has no clocked A_CLK"
    }

    # Nets from the SRAM's leaf up to the port, through buffers alone, so
    # that the tap keeps the leaf's polarity and passes no clock gate
    set sram_clock_path [list [$sram_clock_pin getNet]]
    while {1} {
        set driver [sram_clock_driver [lindex $sram_clock_path end]]
        if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
            break
        }
        set input [sram_clock_input $driver]
        if {$input eq "NULL"} {
            break
        }
        lappend sram_clock_path [$input getNet]
    }
    set sram_clock_depth [llength $sram_clock_path]
    set sram_clock_index [expr {$sram_clock_depth - 1 - $sram_clock_level}]
    if {$sram_clock_index < 1} {
        error "sram_clock: [$sram_clock_inst getName] is $sram_clock_depth nets from its port, too few for level $sram_clock_level"
    }
    set sram_clock_tap [lindex $sram_clock_path $sram_clock_index]

    # With SRAM_CLOCK_TRUNK_CELL set, the SRAM buffers of a tap hang on a
    # trunk buffer of that cell beside the tap's driver. At the top, five
    # SRAM buffers up to 1 mm away loaded a tree net of a sg13g2_buf_1
    # with 0.5 pF and 3 ns of slew.
    if {[info exists ::env(SRAM_CLOCK_TRUNK_CELL)] && $::env(SRAM_CLOCK_TRUNK_CELL) ne ""} {
        set sram_clock_tap_name [$sram_clock_tap getName]
        if {![info exists ::sram_clock_trunks($sram_clock_tap_name)]} {
            set trunk_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_TRUNK_CELL)]
            set trunk_index [array size ::sram_clock_trunks]
            set trunk_buffer [odb::dbInst_create $sram_clock_block $trunk_master sram_clock_trunk_buffer_$trunk_index]
            set trunk_net [odb::dbNet_create $sram_clock_block sram_clock_trunk_$trunk_index]
            $trunk_net setSigType CLOCK
            set tap_driver [sram_clock_driver $sram_clock_tap]
            $trunk_buffer setLocation {*}[$tap_driver getLocation]
            $trunk_buffer setPlacementStatus PLACED
            foreach iterm [$trunk_buffer getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $sram_clock_tap
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $trunk_net
                }
            }
            set ::sram_clock_trunks($sram_clock_tap_name) $trunk_net
            puts "sram_clock: trunk $::env(SRAM_CLOCK_TRUNK_CELL) on [$sram_clock_tap getName]"
        }
        set sram_clock_tap $::sram_clock_trunks($sram_clock_tap_name)
    }

    # A buffer of the clock list beside the clock pin
    # Names of their own, without the escapes that an SPEF name map refuses
    set sram_clock_name [regsub -all {[^A-Za-z0-9_]+} [$sram_clock_inst getName] _]
    set sram_clock_buffer [odb::dbInst_create $sram_clock_block $sram_clock_master sram_clock_buffer_${sram_clock_name}]
    set sram_clock_net [odb::dbNet_create $sram_clock_block sram_clock_${sram_clock_name}]
    $sram_clock_net setSigType CLOCK
    set sram_clock_box [$sram_clock_pin getBBox]
    $sram_clock_buffer setLocation [$sram_clock_box xMin] [expr {[[$sram_clock_inst getBBox] yMin] - 2 * [$sram_clock_master getHeight]}]
    $sram_clock_buffer setPlacementStatus PLACED
    foreach iterm [$sram_clock_buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $sram_clock_tap
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $sram_clock_net
        }
    }
    $sram_clock_pin disconnect
    $sram_clock_pin connect $sram_clock_net
    incr sram_clock_moved
    puts "sram_clock: [$sram_clock_inst getName] clocked from [$sram_clock_tap getName], $sram_clock_level below the port, instead of [[lindex $sram_clock_path 0] getName], [expr {$sram_clock_depth - 1}] below"
}
puts "sram_clock: $sram_clock_moved SRAMs moved to early taps, each behind a $sram_clock_cell"
