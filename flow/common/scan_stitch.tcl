# ============================================================================
# scan_stitch.tcl
# Stitches the scan chains by location after global placement
# ============================================================================

# Runs as POST_GLOBAL_PLACE_TCL, so the cells have locations and the
# resizer that follows buffers the chains and the scan_en tree. Each scan
# flop's SCD still holds its own Q from the swap. A level whose hard blocks
# have scan pins is a top: chain i then runs from scan_in[i] through top
# flops into the pin scan_in[i mod N] of block i div N, and from that
# block's scan_out to scan_out[i].

set stitch_db    [ord::get_db]
set stitch_block [ord::get_db_block]
set stitch_dbu   [$stitch_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc stitch_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
            lappend bits $bit
        }
    }
    return [lsort -integer $bits]
}

proc stitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# Port at the root of a net and the number of inversions on the way, through
# the cells whose input pin is listed with its inversion
proc stitch_root_port {net through} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [stitch_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        if {[string match "*dbBTerm" $driver]} {
            return [list [$driver getName] $inversions]
        }
        set master [[$driver getInst] getMaster]
        set next NULL
        dict for {pattern step} $through {
            if {[string match $pattern [$master getName]]} {
                lassign $step pin inverting
                set next [[[$driver getInst] findITerm $pin] getNet]
                incr inversions $inverting
                break
            }
        }
        set net $next
    }
    return {}
}

proc stitch_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stitch_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Serpentine by bands of rows. A unit is a list of flops that stays whole.
proc stitch_serpentine {units band} {
    set keyed {}
    foreach unit $units {
        lassign [stitch_center [lindex $unit 0]] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set order {}
    foreach entry $keyed {
        lappend order [lindex $entry 2]
    }
    return $order
}

# Consecutive pieces of the given sizes in flops, the last taking the rest
proc stitch_cut {units sizes} {
    set pieces {}
    set piece {}
    set total 0
    set target [lindex $sizes 0]
    set index 0
    foreach unit $units {
        lappend piece $unit
        incr total [llength $unit]
        if {$index < [llength $sizes] - 1 && $total >= $target} {
            lappend pieces $piece
            set piece {}
            incr index
            incr target [lindex $sizes $index]
        }
    }
    lappend pieces $piece
    while {[llength $pieces] < [llength $sizes]} {
        lappend pieces {}
    }
    return $pieces
}

# Units of a piece in the direction that starts near from and ends near to
proc stitch_orient {piece from to} {
    if {[llength $piece] < 2} {
        return $piece
    }
    set first [stitch_center [lindex $piece 0 0]]
    set last  [stitch_center [lindex $piece end end]]
    set ahead   [expr {[stitch_distance $from $first] + [stitch_distance $last $to]}]
    set reverse [expr {[stitch_distance $from $last] + [stitch_distance $first $to]}]
    if {$reverse < $ahead} {
        return [lreverse $piece]
    }
    return $piece
}

proc stitch_flatten {units} {
    set flops {}
    foreach unit $units {
        lappend flops {*}$unit
    }
    return $flops
}

proc stitch_balance {count chains} {
    set sizes {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend sizes [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    }
    return $sizes
}

proc stitch_q_net {block flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Loads of a net: instance inputs and output ports
proc stitch_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# Frees a net held by a tie cell: its tie drivers are disconnected and
# removed once they drive nothing else. Timed placement may have buffered a
# tie net, so a buffer or inverter is followed back to its tie cell and
# removed with it.
proc stitch_untie {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
            stitch_move $iterm NULL
            set input [[$inst findITerm A] getNet]
            set loads 0
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && [$other isOutputSignal]} {
                    set loads 1
                }
            }
            if {$loads} {
                continue
            }
            stitch_move [$inst findITerm A] NULL
            odb::dbInst_destroy $inst
            if {$input ne "NULL" && [stitch_load_count $input] == 0} {
                stitch_untie $input
                odb::dbNet_destroy $input
            }
            continue
        }
        if {![string match "sg13g2_tie*" $master]} {
            error "scan_stitch: [$net getName] is driven by [$inst getName], not a tie cell"
        }
        stitch_move $iterm NULL
        set used 0
        foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

proc stitch_port_center {block name} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stitch_pin_center {inst name} {
    lassign [[$inst findITerm $name] getAvgXY] found x y
    if {!$found} {
        error "scan_stitch: no shape for [$inst getName]/$name"
    }
    return [list $x $y]
}

# Drops a net that no longer drives anything, with its tie cell
proc stitch_release {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    stitch_untie $net
    odb::dbNet_destroy $net
}

# The port nets of scan_out carry only the RTL's tie cell
proc stitch_port_net {block name} {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "scan_stitch: $name shares its net with [[$iterm getInst] getName]"
        }
    }
    stitch_untie $net
    return $net
}

# Moves a pin to another net. Nets and cells that the floorplan marked
# dont_touch (the SRAM channels) lose the mark only for the move, since a
# scan input is no part of what the mark protects.
proc stitch_move {iterm net} {
    set marked {}
    foreach object [list [$iterm getNet] $net [$iterm getInst]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach object $marked {
        $object setDoNotTouch 1
    }
}

proc stitch_chain {block flops source} {
    set net $source
    foreach flop $flops {
        stitch_move [$flop findITerm SCD] $net
        set net [stitch_q_net $block $flop]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Scan flops, clock domains and synchronizer stages
# ----------------------------------------------------------------------------

set stitch_enable_path [dict create sg13g2_buf_* {A 0} sg13g2_inv_* {A 1}]
set stitch_clock_path [dict merge $stitch_enable_path [dict create sg13g2_slgcp_* {CLK 0}]]

set stitch_flops {}
set stitch_gates {}
foreach inst [$stitch_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match "sg13g2_sdf*" $master_name]} {
        lappend stitch_flops $inst
    } elseif {[string match "sg13g2_slgcp_*" $master_name]} {
        lappend stitch_gates $inst
    }
}
if {[llength $stitch_flops] == 0} {
    error "scan_stitch: no scan flops"
}

set stitch_domains [dict create]
foreach flop $stitch_flops {
    set clock [lindex [stitch_root_port [[$flop findITerm CLK] getNet] $stitch_clock_path] 0]
    if {$clock eq ""} {
        error "scan_stitch: clock of [$flop getName] reaches no port"
    }
    dict lappend stitch_domains $clock $flop
}

# A synchronizer's first stage is followed by its second in every chain, so
# that no chain or segment ends on it and its Q feeds no other flop
set stitch_second [dict create]
foreach flop $stitch_flops {
    if {[regexp {^(.*)\.stage2(\$.*)?$} [$flop getName] -> prefix]} {
        dict set stitch_second $prefix $flop
    }
}
set stitch_paired [dict create]
set stitch_units [dict create]
dict for {clock flops} $stitch_domains {
    set units {}
    foreach flop $flops {
        if {[regexp {^(.*)\.stage1(\$.*)?$} [$flop getName] -> prefix]} {
            if {![dict exists $stitch_second $prefix]} {
                error "scan_stitch: [$flop getName] has no second stage"
            }
            set second [dict get $stitch_second $prefix]
            lappend units [list $flop $second]
            dict set stitch_paired $second 1
        }
    }
    foreach flop $flops {
        if {![dict exists $stitch_paired $flop] && ![regexp {\.stage1(\$.*)?$} [$flop getName]]} {
            lappend units [list $flop]
        }
    }
    dict set stitch_units $clock $units
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Every SCE is joined to scan_en by the swap, and the repair in global
# placement has buffered it already. The tree is kept, and the resizer after
# this step buffers what is joined here to the Liberty fan-out limit of 8.
set stitch_enable [[$stitch_block findBTerm scan_en] getNet]
set stitch_enable_fixed 0
foreach flop $stitch_flops {
    set sce [$flop findITerm SCE]
    lassign [stitch_root_port [$sce getNet] $stitch_enable_path] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
        stitch_move $sce $stitch_enable
        incr stitch_enable_fixed
    }
}

# Clock gates inferred in synthesis come with a tied-off test enable. It is
# moved to scan_en, or their flops would hold in shift.
set stitch_gates_fixed 0
foreach gate $stitch_gates {
    set sce [$gate findITerm SCE]
    lassign [stitch_root_port [$sce getNet] $stitch_enable_path] port inversions
    if {$port eq "scan_en" && $inversions % 2 == 0} {
        continue
    }
    set tie [$sce getNet]
    stitch_move $sce $stitch_enable
    stitch_release $tie
    incr stitch_gates_fixed
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

set stitch_inputs [stitch_bits $stitch_block scan_in]
set stitch_outputs [stitch_bits $stitch_block scan_out]
set stitch_count [llength $stitch_inputs]
if {$stitch_count == 0 || $stitch_inputs ne $stitch_outputs} {
    error "scan_stitch: scan_in and scan_out ports do not pair up"
}

# Of bands from 1 to 16 rows high, six gave the least chain wire at both
# levels
set stitch_row_height [[[lindex [$stitch_block getRows] 0] getSite] getHeight]
set stitch_band [expr {6 * $stitch_row_height}]

# Hard blocks with scan pins, in the order of the index in their names
set stitch_partitions {}
foreach inst [$stitch_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm {scan_in[0]}] ne "NULL"} {
        regexp {(\d+)} [$inst getName] -> index
        lappend stitch_partitions [list $index $inst]
    }
}
set stitch_partitions [lsort -integer -index 0 $stitch_partitions]

set stitch_chains {}
set stitch_targets {}
if {[llength $stitch_partitions] == 0} {

    # Partition: one clock, chains cut from one serpentine
    if {[dict size $stitch_units] != 1} {
        error "scan_stitch: flops on clocks [dict keys $stitch_units], expected one"
    }
    set units [stitch_serpentine [lindex [dict values $stitch_units] 0] $stitch_band]
    set pieces [stitch_cut $units [stitch_balance [llength $stitch_flops] $stitch_count]]
    foreach chain $stitch_inputs piece $pieces {
        set piece [stitch_orient $piece [stitch_port_center $stitch_block "scan_in\[$chain\]"] \
                                        [stitch_port_center $stitch_block "scan_out\[$chain\]"]]
        lappend stitch_chains [stitch_flatten $piece]
        lappend stitch_targets "scan_out\[$chain\]"
    }

} else {

    # Top: the last chain's head segment is the whole aclk domain, and the
    # clk flops fill the segments to equal length, each taking the flops
    # nearest its block's scan pins
    set head_clock aclk
    set main_clock clk
    if {[lsort [dict keys $stitch_units]] ne [lsort [list $head_clock $main_clock]]} {
        error "scan_stitch: flops on clocks [dict keys $stitch_units], expected $main_clock and $head_clock"
    }
    set block_chains 0
    foreach mterm [[[lindex $stitch_partitions 0 1] getMaster] getMTerms] {
        if {[string match {scan_in\[*\]} [$mterm getName]]} {
            incr block_chains
        }
    }
    if {$block_chains * [llength $stitch_partitions] != $stitch_count} {
        error "scan_stitch: $stitch_count chains do not fit [llength $stitch_partitions] blocks of $block_chains"
    }

    set head_units [dict get $stitch_units $head_clock]
    set main_units [dict get $stitch_units $main_clock]
    set head_count [llength [stitch_flatten $head_units]]
    set main_count [llength [stitch_flatten $main_units]]
    set total [expr {$head_count + $main_count}]
    puts "scan_stitch: $head_count $head_clock flops head chain [expr {$stitch_count - 1}],\
          $main_count $main_clock flops fill the segments"
    if {$head_count * $stitch_count <= $total} {
        set sizes [stitch_balance $total $stitch_count]
        lset sizes end [expr {[lindex $sizes end] - $head_count}]
    } else {
        set sizes [concat [stitch_balance $main_count [expr {$stitch_count - 1}]] 0]
    }

    # Nearest block first, within each block's share
    set shares {}
    set sources {}
    foreach entry $stitch_partitions {
        set partition [lindex $entry 1]
        set first [expr {[llength $shares] * $block_chains}]
        set share 0
        foreach size [lrange $sizes $first [expr {$first + $block_chains - 1}]] {
            incr share $size
        }
        lappend shares $share
        set pins {}
        for {set bit 0} {$bit < $block_chains} {incr bit} {
            lappend pins [stitch_pin_center $partition "scan_in\[$bit\]"]
        }
        lappend sources [lindex $pins [expr {$block_chains / 2}]]
    }
    set offers {}
    set index 0
    foreach unit $main_units {
        set place [stitch_center [lindex $unit 0]]
        set group 0
        foreach source $sources {
            lappend offers [list [stitch_distance $place $source] $index $group]
            incr group
        }
        incr index
    }
    set taken [dict create]
    set groups [lrepeat [llength $stitch_partitions] {}]
    foreach offer [lsort -integer -index 0 $offers] {
        lassign $offer distance index group
        set unit [lindex $main_units $index]
        if {[dict exists $taken $index] || [lindex $shares $group] < [llength $unit]} {
            continue
        }
        dict set taken $index 1
        lset shares $group [expr {[lindex $shares $group] - [llength $unit]}]
        lset groups $group [concat [lindex $groups $group] [list $unit]]
    }
    set index 0
    foreach unit $main_units {
        if {![dict exists $taken $index]} {
            set group [lsearch -exact $shares [tcl::mathfunc::max {*}$shares]]
            lset groups $group [concat [lindex $groups $group] [list $unit]]
        }
        incr index
    }

    set head [stitch_serpentine $head_units $stitch_band]
    set chain 0
    foreach entry $stitch_partitions group $groups {
        set partition [lindex $entry 1]
        set first $chain
        set pieces [stitch_cut [stitch_serpentine $group $stitch_band] \
                               [lrange $sizes $first [expr {$first + $block_chains - 1}]]]
        for {set bit 0} {$bit < $block_chains} {incr bit; incr chain} {
            set from [stitch_port_center $stitch_block "scan_in\[$chain\]"]
            set to [stitch_pin_center $partition "scan_in\[$bit\]"]
            set segment {}
            if {$chain == $stitch_count - 1} {
                set segment [stitch_orient $head $from $to]
                set from [stitch_center [lindex $segment end end]]
            }
            lappend segment {*}[stitch_orient [lindex $pieces $bit] $from $to]
            lappend stitch_chains [stitch_flatten $segment]
            lappend stitch_targets [list $partition $bit]
        }
    }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------



set stitch_buffer [$stitch_db findMaster sg13g2_buf_2]
foreach chain $stitch_inputs flops $stitch_chains target $stitch_targets {
    set last [lindex $flops end]
    if {[regexp {\.stage1(\$.*)?$} [$last getName]]} {
        error "scan_stitch: chain $chain ends on synchronizer stage [$last getName]"
    }
    set port [$stitch_block findBTerm "scan_in\[$chain\]"]
    set source [$port getNet]
    if {$source eq "NULL"} {
        error "scan_stitch: scan_in\[$chain\] has no net"
    }

    # The port drives a buffer beside it, since no port may meet logic
    # directly, and the buffer drives the chain. Repair would take an
    # unmarked buffer out again.
    set buffer [odb::dbInst_create $stitch_block $stitch_buffer "scan_in_buffer_$chain"]
    $buffer setLocation [[$port getBBox] xMin] [[$port getBBox] yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set head [odb::dbNet_create $stitch_block "scan_in_buffered_$chain"]
    stitch_move [$buffer findITerm A] $source
    stitch_move [$buffer findITerm X] $head
    set end [stitch_chain $stitch_block $flops $head]
    set output [stitch_port_net $stitch_block "scan_out\[$chain\]"]

    if {[llength $target] == 1} {

        # The port is buffered at the last flop, which keeps its own loads
        set buffer [odb::dbInst_create $stitch_block $stitch_buffer "scan_out_buffer_$chain"]
        $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
        $buffer setPlacementStatus PLACED
        stitch_move [$buffer findITerm A] $end
        stitch_move [$buffer findITerm X] $output

    } else {

        lassign $target partition bit
        set pin_in [$partition findITerm "scan_in\[$bit\]"]
        set old [$pin_in getNet]
        stitch_move $pin_in $end
        stitch_release $old

        set pin_out [$partition findITerm "scan_out\[$bit\]"]
        set old [$pin_out getNet]
        stitch_move $pin_out $output
        stitch_release $old
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set stitch_report_dir $::env(REPORTS_DIR)
if {[info exists ::env(SCAN_REPORT_DIR)]} {
    set stitch_report_dir $::env(SCAN_REPORT_DIR)
}
file mkdir $stitch_report_dir

set report [open $stitch_report_dir/scan_chains.txt w]
set order [open $stitch_report_dir/scan_order.txt w]
puts $report [format "%-6s %-7s %-8s %-32s %-64s %s" chain length wire_um into first last]
set stitch_wire 0
foreach chain $stitch_inputs flops $stitch_chains target $stitch_targets {
    if {[llength $target] == 1} {
        set into $target
    } else {
        set into "[[lindex $target 0] getName]/scan_in\[[lindex $target 1]\]"
    }
    set wire 0
    set place [stitch_port_center $stitch_block "scan_in\[$chain\]"]
    foreach flop $flops {
        set next [stitch_center $flop]
        incr wire [stitch_distance $place $next]
        set place $next
    }
    if {[llength $target] == 1} {
        incr wire [stitch_distance $place [stitch_port_center $stitch_block $target]]
    } else {
        incr wire [stitch_distance $place [stitch_pin_center [lindex $target 0] "scan_in\[[lindex $target 1]\]"]]
    }
    set wire [expr {$wire / $stitch_dbu}]
    incr stitch_wire $wire
    puts $report [format "%-6d %-7d %-8d %-32s %-64s %s" $chain [llength $flops] $wire $into \
                      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    set position 0
    foreach flop $flops {
        puts $order "$chain [incr position] [$flop getName]"
    }
}
close $report
close $order

set lengths {}
foreach flops $stitch_chains {
    lappend lengths [llength $flops]
}
puts "scan_stitch: [llength $stitch_flops] flops in $stitch_count chains of [tcl::mathfunc::min {*}$lengths] to\
      [tcl::mathfunc::max {*}$lengths] with $stitch_wire um of wire between cells, $stitch_enable_fixed flop and $stitch_gates_fixed clock gate test enables\
      moved to scan_en, report in $stitch_report_dir/scan_chains.txt"
