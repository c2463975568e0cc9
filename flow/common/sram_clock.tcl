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
set sram_clock_fanout [expr {[info exists ::env(CTS_CLUSTER_SIZE)] ? $::env(CTS_CLUSTER_SIZE) : 8}]
set sram_clock_trunk_cell ""
if {[info exists ::env(SRAM_CLOCK_TRUNK_CELL)]} {
    set sram_clock_trunk_cell $::env(SRAM_CLOCK_TRUNK_CELL)
}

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

# A tree buffer left driving nothing once its SRAM has moved is removed,
# and so on up the tree while the net above it is left without a load. Such
# buffers served no function, and their nets had no parasitics at the level
# above (run FT4).
proc sram_clock_prune {net} {
    set removed 0
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
            break
        }
        set driver [sram_clock_driver $net]
        if {$driver eq "NULL"
                || [lsearch -exact $::env(CTS_BUF_LIST) [[$driver getMaster] getName]] < 0} {
            break
        }
        set input [sram_clock_input $driver]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        puts "sram_clock: [$driver getName] on [$net getName] drives nothing and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
    return $removed
}

# Loads on a net, with the SRAM buffers already given to it
proc sram_clock_loads {net joined} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {[dict exists $joined [$net getName]]} {
        incr loads [dict get $joined [$net getName]]
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set sram_clock_leaves {}
set sram_clock_taps [dict create]
set sram_clock_joined [dict create]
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

    # Without trunks each SRAM buffer is a load of the tap net itself. A tap
    # at the fanout limit passes the SRAM on to the next net down its path,
    # since the tree can leave a level's net with all eight loads.
    if {$sram_clock_trunk_cell eq ""} {
        while {$sram_clock_index >= 1
                && [sram_clock_loads [lindex $sram_clock_path $sram_clock_index] $sram_clock_joined] >= $sram_clock_fanout} {
            incr sram_clock_index -1
        }
        if {$sram_clock_index < 1} {
            puts "sram_clock: [$sram_clock_inst getName] finds no tap with room and stays on its leaf"
            continue
        }
        dict incr sram_clock_joined [[lindex $sram_clock_path $sram_clock_index] getName]
    }

    set sram_clock_tap [lindex $sram_clock_path $sram_clock_index]
    lappend sram_clock_leaves [[lindex $sram_clock_path 0] getName]
    dict lappend sram_clock_taps [$sram_clock_tap getName] \
        [list $sram_clock_inst [[lindex $sram_clock_path 0] getName] [expr {$sram_clock_depth - 1}] \
             [expr {$sram_clock_depth - 1 - $sram_clock_index}]]
}

# ----------------------------------------------------------------------------
# SRAM buffers
# ----------------------------------------------------------------------------

# With SRAM_CLOCK_TRUNK_CELL set, the SRAM buffers of a tap hang on trunk
# buffers of that cell beside the tap's driver. At the top, five SRAM
# buffers up to 1 mm away loaded a tree net of a sg13g2_buf_1 with 0.5 pF
# and 3 ns of slew. A trunk drives at most CTS_CLUSTER_SIZE SRAMs, the
# cells' fanout limit, and a tap with more gets several trunks, each for
# the SRAMs next to each other from south to north.
set sram_clock_trunks 0
set sram_clock_moved 0
dict for {sram_clock_tap_name sram_clock_jobs} $sram_clock_taps {
    set sram_clock_tap [$sram_clock_block findNet $sram_clock_tap_name]
    set sram_clock_jobs [lsort -command {apply {{first second} {
        set first_y  [[[lindex $first 0] getBBox] yMin]
        set second_y [[[lindex $second 0] getBBox] yMin]
        expr {$first_y < $second_y ? -1 : ($first_y > $second_y ? 1 : 0)}
    }}} $sram_clock_jobs]
    set sram_clock_groups [expr {$sram_clock_trunk_cell eq "" ? 1
                                 : ([llength $sram_clock_jobs] + $sram_clock_fanout - 1) / $sram_clock_fanout}]
    set sram_clock_size [expr {([llength $sram_clock_jobs] + $sram_clock_groups - 1) / $sram_clock_groups}]

    for {set group 0} {$group < $sram_clock_groups} {incr group} {
        set sram_clock_source $sram_clock_tap
        if {$sram_clock_trunk_cell ne ""} {
            set trunk_master [[ord::get_db] findMaster $sram_clock_trunk_cell]
            set trunk_buffer [odb::dbInst_create $sram_clock_block $trunk_master sram_clock_trunk_buffer_$sram_clock_trunks]
            set trunk_net [odb::dbNet_create $sram_clock_block sram_clock_trunk_$sram_clock_trunks]
            $trunk_net setSigType CLOCK
            $trunk_buffer setLocation {*}[[sram_clock_driver $sram_clock_tap] getLocation]
            $trunk_buffer setPlacementStatus PLACED
            foreach iterm [$trunk_buffer getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $sram_clock_tap
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $trunk_net
                }
            }
            incr sram_clock_trunks
            set sram_clock_source $trunk_net
            puts "sram_clock: trunk $sram_clock_trunk_cell on $sram_clock_tap_name"
        }

        # A buffer of the clock list beside the clock pin
        # Names of their own, without the escapes that an SPEF name map refuses
        foreach job [lrange $sram_clock_jobs [expr {$group * $sram_clock_size}] \
                         [expr {($group + 1) * $sram_clock_size - 1}]] {
            lassign $job sram_clock_inst sram_clock_leaf sram_clock_depth sram_clock_tap_level
            set sram_clock_pin [$sram_clock_inst findITerm A_CLK]
            set sram_clock_name [regsub -all {[^A-Za-z0-9_]+} [$sram_clock_inst getName] _]
            set sram_clock_buffer [odb::dbInst_create $sram_clock_block $sram_clock_master sram_clock_buffer_${sram_clock_name}]
            set sram_clock_net [odb::dbNet_create $sram_clock_block sram_clock_${sram_clock_name}]
            $sram_clock_net setSigType CLOCK
            set sram_clock_box [$sram_clock_pin getBBox]
            $sram_clock_buffer setLocation [$sram_clock_box xMin] [expr {[[$sram_clock_inst getBBox] yMin] - 2 * [$sram_clock_master getHeight]}]
            $sram_clock_buffer setPlacementStatus PLACED
            foreach iterm [$sram_clock_buffer getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $sram_clock_source
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $sram_clock_net
                }
            }
            $sram_clock_pin disconnect
            $sram_clock_pin connect $sram_clock_net
            incr sram_clock_moved
            puts "sram_clock: [$sram_clock_inst getName] clocked from [$sram_clock_source getName], $sram_clock_tap_level below the port, instead of $sram_clock_leaf, $sram_clock_depth below"
        }
    }
}
puts "sram_clock: $sram_clock_moved SRAMs moved to early taps, each behind a $sram_clock_cell"

# Leaves are looked up by name, as one may already be gone with another
set sram_clock_removed 0
foreach sram_clock_leaf [lsort -unique $sram_clock_leaves] {
    set sram_clock_leaf_net [$sram_clock_block findNet $sram_clock_leaf]
    if {$sram_clock_leaf_net ne "NULL"} {
        incr sram_clock_removed [sram_clock_prune $sram_clock_leaf_net]
    }
}
puts "sram_clock: $sram_clock_removed tree buffers without a load removed"
