# ============================================================================
# reset_tree.tcl
# Planned buffer tree of the asynchronous reset
# ============================================================================

# Runs after global placement. The reset buffers that synthesis left are
# taken out and the net is rebuilt as a tree by location, at most eight
# loads a buffer (the cells' fanout limit), each buffer at the centre of
# its loads. Cells and nets take names of their own, since a name shared
# by a cell and a net breaks the SPEF's name map. Its nets are kept from the repairs, so that the recovery
# paths do not depend on how the estimate prices a long buffer chain, and
# its cells are kept from resizing. The nets are marked hold_release, so
# that hold repair after the clock tree may still pad the removal checks,
# which the tree alone may leave short.

set reset_block [ord::get_db_block]
set reset_dbu   [$reset_block getDbUnitsPerMicron]
set reset_name  rst_n
if {[info exists ::env(RESET_TREE_NET)]} {
    set reset_name $::env(RESET_TREE_NET)
}
set reset_fanout 8

# Span of a group (um) at the leaves and the level above them, so that no
# buffer strings a long wire among its loads, and none higher up
set reset_spans {80 300 100000}

# Longest wire from a buffer to a load or to the next repeater (um)
set reset_reach 350
set reset_repeaters 0

# Cells by level from the leaves up. The last one also serves the higher
# levels, the repeaters and the root.
set reset_cells_by_level {sg13g2_buf_4 sg13g2_buf_16}
if {[info exists ::env(RESET_TREE_CELLS)]} {
    set reset_cells_by_level $::env(RESET_TREE_CELLS)
}
set reset_root [lindex $reset_cells_by_level end]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc reset_center {object} {
    if {[string match "*dbITerm*" $object]} {
        set box [[$object getInst] getBBox]
    } else {
        set box [$object getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items ({object x y}) in halves along their wider spread until
# each group has at most the fanout and spans at most span (database units)
proc reset_groups {items fanout span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $fanout && max($spread_x, $spread_y) <= $span)} {
        return [list $items]
    }
    set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]

    # Halves hold whole multiples of the fanout where they can, so that few
    # buffers are left with one or two loads
    set groups_needed [expr {([llength $items] + $fanout - 1) / $fanout}]
    set half [expr {(($groups_needed + 1) / 2) * $fanout}]
    if {$half >= [llength $items] || [llength $items] <= $fanout} {
        set half [expr {[llength $items] / 2}]
    }
    return [concat [reset_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
                   [reset_groups [lrange $sorted $half end] $fanout $span]]
}

proc reset_buffer {block master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "reset_tree: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc reset_pin {inst io} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {($io eq "in" && [$mterm getIoType] eq "INPUT") || ($io eq "out" && [$mterm getIoType] eq "OUTPUT")} {
            return $iterm
        }
    }
    error "reset_tree: [$inst getName] has no $io pin"
}

# ----------------------------------------------------------------------------
# Loads of the present tree
# ----------------------------------------------------------------------------

set reset_net [$reset_block findNet $reset_name]
if {$reset_net eq "NULL" || [llength [$reset_net getBTerms]] != 1} {
    error "reset_tree: no port net $reset_name"
}
set reset_port [lindex [$reset_net getBTerms] 0]

set reset_old_cells {}
set reset_old_nets  {}
set reset_loads     {}
set reset_queue     [list [list $reset_net 0]]
while {[llength $reset_queue] > 0} {
    lassign [lindex $reset_queue 0] net inverted
    set reset_queue [lrange $reset_queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] && ![$inst isDoNotTouch]} {
            lappend reset_old_cells $inst
            set out [[reset_pin $inst out] getNet]
            if {$out ne "NULL"} {
                lappend reset_old_nets $out
                lappend reset_queue [list $out [expr {$inverted ^ [string match "sg13g2_inv_*" $master]}]]
            }
        } elseif {$inverted} {
            error "reset_tree: [$inst getName] takes $reset_name inverted"
        } else {
            lappend reset_loads $iterm
        }
    }
}
if {[llength $reset_loads] == 0} {
    error "reset_tree: $reset_name has no loads"
}

# ----------------------------------------------------------------------------
# Old buffers out
# ----------------------------------------------------------------------------

foreach iterm $reset_loads {
    $iterm disconnect
}
foreach inst $reset_old_cells {
    odb::dbInst_destroy $inst
}
foreach net $reset_old_nets {
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Tree by location
# ----------------------------------------------------------------------------

set reset_items {}
foreach iterm $reset_loads {
    lassign [reset_center $iterm] x y
    lappend reset_items [list $iterm $x $y]
}

set reset_level  0
set reset_cells  0
set reset_masters {}
set reset_new_cells {}
set reset_new_nets  {}
while {[llength $reset_items] > $reset_fanout || $reset_level == 0} {
    set master [lindex $reset_cells_by_level [expr {min($reset_level, [llength $reset_cells_by_level] - 1)}]]
    lappend reset_masters $master
    set next {}
    set index 0
    set span [lindex $reset_spans [expr {min($reset_level, [llength $reset_spans] - 1)}]]
    foreach group [reset_groups $reset_items $reset_fanout [expr {round($span * $reset_dbu)}]] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
        set inst [reset_buffer $reset_block $master ${reset_name}_buffer_${reset_level}_${index} $x $y]
        set net [odb::dbNet_create $reset_block ${reset_name}_tree_${reset_level}_${index}]
        [reset_pin $inst out] connect $net
        foreach item $group {
            lassign $item load load_x load_y
            set load_net $net

            # A far load gets repeaters along the way, at most a reach apart
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            set steps [expr {int(ceil($distance / double($reset_reach * $reset_dbu)))}]
            for {set step 1} {$step < $steps} {incr step} {
                set step_x [expr {round($x + ($load_x - $x) * $step / double($steps))}]
                set step_y [expr {round($y + ($load_y - $y) * $step / double($steps))}]
                set name ${reset_name}_repeater_${reset_level}_${index}_[incr reset_repeaters]
                set repeater [reset_buffer $reset_block $reset_root $name $step_x $step_y]
                set repeater_net [odb::dbNet_create $reset_block ${reset_name}_reach_${reset_repeaters}]
                [reset_pin $repeater in] connect $load_net
                [reset_pin $repeater out] connect $repeater_net
                lappend reset_new_nets $repeater_net
                lappend reset_new_cells $repeater
                set load_net $repeater_net
                incr reset_cells
            }
            if {[string match "*dbITerm*" $load]} {
                $load connect $load_net
            } else {
                [reset_pin $load in] connect $load_net
            }
        }
        lappend reset_new_nets $net
        lappend reset_new_cells $inst
        lappend next [list $inst $x $y]
        incr index
        incr reset_cells
    }
    puts "reset_tree: level $reset_level, $index buffers of $master"
    set reset_items $next
    incr reset_level
}

# One strong buffer beside the port drives the highest level
lassign [reset_center $reset_port] port_x port_y
set reset_top [reset_buffer $reset_block $reset_root ${reset_name}_buffer_root $port_x $port_y]
set reset_top_net [odb::dbNet_create $reset_block ${reset_name}_tree_root]
[reset_pin $reset_top in] connect $reset_net
[reset_pin $reset_top out] connect $reset_top_net
foreach item $reset_items {
    lassign $item load load_x load_y
    set load_net $reset_top_net
    set distance [expr {abs($load_x - $port_x) + abs($load_y - $port_y)}]
    set steps [expr {int(ceil($distance / double($reset_reach * $reset_dbu)))}]
    for {set step 1} {$step < $steps} {incr step} {
        set step_x [expr {round($port_x + ($load_x - $port_x) * $step / double($steps))}]
        set step_y [expr {round($port_y + ($load_y - $port_y) * $step / double($steps))}]
        set repeater [reset_buffer $reset_block $reset_root ${reset_name}_repeater_root_[incr reset_repeaters] $step_x $step_y]
        set repeater_net [odb::dbNet_create $reset_block ${reset_name}_reach_${reset_repeaters}]
        [reset_pin $repeater in] connect $load_net
        [reset_pin $repeater out] connect $repeater_net
        lappend reset_new_nets $repeater_net
        lappend reset_new_cells $repeater
        set load_net $repeater_net
        incr reset_cells
    }
    [reset_pin $load in] connect $load_net
}
lappend reset_new_nets $reset_top_net
lappend reset_new_cells $reset_top

# Every load sees each level and the root once, so inverters must come in
# pairs
set reset_inversions 0
foreach master [concat $reset_masters [list $reset_root]] {
    if {[string match "sg13g2_inv_*" $master]} {
        incr reset_inversions
    }
}
if {$reset_inversions % 2} {
    error "reset_tree: $reset_name would be inverted by the levels $reset_masters and root $reset_root"
}

# Nets and cells are marked once every pin is wired, since a marked one
# refuses new connections
set reset_release 1
if {[info exists ::env(RESET_TREE_HOLD_RELEASE)]} {
    set reset_release $::env(RESET_TREE_HOLD_RELEASE)
}
foreach net $reset_new_nets {
    $net setDoNotTouch 1
    if {$reset_release} {
        odb::dbBoolProperty_create $net hold_release 1
    }
}
foreach inst $reset_new_cells {
    $inst setDoNotTouch 1
}
incr reset_cells

puts "reset_tree: $reset_name rebuilt, [llength $reset_loads] loads, $reset_cells buffers in [expr {$reset_level + 1}] levels with $reset_repeaters repeaters, [llength $reset_old_cells] old buffers removed"
