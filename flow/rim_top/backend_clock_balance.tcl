# ============================================================================
# backend_clock_balance.tcl
# Clock arrival at registers, partitions, SRAMs and crossings
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BALANCE_ODB) $::env(BALANCE_SDC)

set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
if {[info exists ::env(BALANCE_SPEF)] && $::env(BALANCE_SPEF) ne ""} {
    read_spef $::env(BALANCE_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Partition insertion delay from its Liberty
# ----------------------------------------------------------------------------

# The first value of the clock tree path tables, at the sharpest clock edge
proc balance_insertion {liberty type} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    if {![regexp "timing_type : ${type};\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[0-9.\]+)" $text -> value]} {
        error "backend_clock_balance: no $type table in $liberty"
    }
    return $value
}
set balance_block_late  [balance_insertion $::env(BALANCE_BLOCK_LIB) max_clock_tree_path]
set balance_block_early [balance_insertion $::env(BALANCE_BLOCK_LIB) min_clock_tree_path]

# ----------------------------------------------------------------------------
# Arrival per group of clock pins
# ----------------------------------------------------------------------------

proc balance_stats {values} {
    if {$values eq {}} {
        return [list 0 - - -]
    }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [format %.3f [lindex $sorted 0]] \
        [format %.3f [expr {$sum / [llength $values]}]] [format %.3f [lindex $sorted end]]]
}

set balance_out [open $::env(BALANCE_OUT) w]
puts $balance_out [format "%-6s %-22s %6s %8s %8s %8s" clock group pins min_ns mean_ns max_ns]
foreach clock [all_clocks] {
    set groups [dict create register {} sram {} partition_pin {} partition_register {}]
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            continue
        }
        if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] [get_name $clock]] < 0} {
            continue
        }
        set cell [get_property [get_property $pin instance] ref_name]
        set late [get_property $pin arrival_max_rise]
        if {$cell eq $::env(BALANCE_BLOCK)} {
            dict lappend groups partition_pin $late
            dict lappend groups partition_register [expr {$late + $balance_block_late}]
        } elseif {[string match RM_* $cell]} {
            dict lappend groups sram $late
        } elseif {[get_property $pin is_register_clock]} {
            dict lappend groups register $late
        }
    }
    dict for {group values} $groups {
        puts $balance_out [format "%-6s %-22s %6s %8s %8s %8s" [get_name $clock] $group {*}[balance_stats $values]]
    }
}
puts $balance_out [format "partition insertion from its Liberty: late %.3f ns, early %.3f ns" \
    $balance_block_late $balance_block_early]

# ----------------------------------------------------------------------------
# Crossings between clk and aclk
# ----------------------------------------------------------------------------

proc balance_clock_pin {pin} {
    set inst [get_property $pin instance]
    foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $candidate is_clock]} {
            return [get_property $candidate arrival_max_rise]
        }
    }
    return {}
}

foreach {from to} {clk aclk aclk clk} {
    foreach delay {max min} {
        set launch {}
        set capture {}
        set worst 1e30
        foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set worst [expr {min($worst, [$path_end slack] * 1e9)}]
            set start [balance_clock_pin [get_property $path_end startpoint]]
            set end   [balance_clock_pin [$path_end pin]]
            if {$start ne {}} { lappend launch $start }
            if {$end ne {}}   { lappend capture $end }
        }
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        puts $balance_out [format "crossing %-4s to %-4s %-5s worst %8.3f ns, launch %s, capture %s" $from $to $check \
            $worst [lrange [balance_stats $launch] 0 2] [lrange [balance_stats $capture] 0 2]]
    }
}
# ----------------------------------------------------------------------------
# Root buffers
# ----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clk_root|aclk_delay)[0-9]*$} [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $balance_out [format "root %-20s %-16s at %.2f %.2f um" [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}
close $balance_out
puts "backend_clock_balance: wrote $::env(BALANCE_OUT)"
