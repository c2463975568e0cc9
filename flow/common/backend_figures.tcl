# ============================================================================
# backend_figures.tcl
# Slack, limits and area of a stage, written as JSON
# ============================================================================

# Setup and hold are read at every corner of the session.
# Parasitics are whatever the caller has set: the placement estimate after
# the tree, the global-route estimate after global routing.

proc backend_slack {delay corner} {
    set worst 1e30
    set total 0.0
    set failing 0
    set endpoints 0
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner \
                          -group_path_count 1000000 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint] {
        set slack [expr {[$path_end slack] * 1e9}]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        incr endpoints
    }
    return [list $worst $total $failing $endpoints]
}

# report_check_types prints its table rather than returning it, so the
# table goes through a file.
proc backend_limit_count {kind} {
    set table [file join $::env(BACKEND_BUILD) limits_$kind.rpt]
    report_check_types -$kind -violators -no_line_splits > $table
    set handle [open $table]
    set count 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {\(VIOLATED\)\s*$} $line]} {
            incr count
        }
    }
    close $handle
    return $count
}

# Buffers and inverters behind a port, and the largest fanout among them
proc backend_port_tree {port} {
    set block [ord::get_db_block]
    set net [$block findNet $port]
    if {$net eq "NULL"} {
        error "backend_figures: no net on port $port"
    }
    set queue [list $net]
    set cells 0
    set sinks 0
    set widest 0
    while {$queue ne {}} {
        set queue [lassign $queue net]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                incr cells
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    return [list $cells $sinks $widest]
}

proc backend_figures {stage out_file {extra {}}} {
    set fields [list "\"stage\": \"$stage\""]

    # Slack
    foreach corner $::env(CORNERS) {
        lassign [backend_slack max $corner] setup_worst setup_total setup_failing endpoints
        lassign [backend_slack min $corner] hold_worst hold_total hold_failing endpoints
        lappend fields [format {"setup_wns_%s_ns": %.4f} $corner [expr {min(0.0, $setup_worst)}]]
        lappend fields [format {"setup_worst_%s_ns": %.4f} $corner $setup_worst]
        lappend fields [format {"setup_tns_%s_ns": %.4f} $corner $setup_total]
        lappend fields [format {"setup_failing_%s": %d} $corner $setup_failing]
        lappend fields [format {"hold_wns_%s_ns": %.4f} $corner [expr {min(0.0, $hold_worst)}]]
        lappend fields [format {"hold_tns_%s_ns": %.4f} $corner $hold_total]
        lappend fields [format {"hold_failing_%s": %d} $corner $hold_failing]
        lappend fields [format {"endpoints_%s": %d} $corner $endpoints]
        puts [format "backend_figures: %s %s setup worst %.3f ns TNS %.3f ns, hold worst %.3f ns TNS %.3f ns" \
                  $stage $corner $setup_worst $setup_total $hold_worst $hold_total]
    }

    # Limits
    foreach kind {max_slew max_capacitance max_fanout} {
        lappend fields [format {"%s_violations": %d} $kind [backend_limit_count $kind]]
    }

    # Trees of the ports that are held constant in the constraints
    if {[info exists ::env(BACKEND_TREE_PORTS)]} {
        foreach port $::env(BACKEND_TREE_PORTS) {
            lassign [backend_port_tree $port] cells sinks widest
            lappend fields [format {"tree_%s_cells": %d} $port $cells]
            lappend fields [format {"tree_%s_sinks": %d} $port $sinks]
            lappend fields [format {"tree_%s_max_fanout": %d} $port $widest]
            puts "backend_figures: $stage $port tree of $cells cells to $sinks sinks, fanout up to $widest"
        }
    }

    # Area
    set cell_area 0.0
    set cell_count 0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
        incr cell_count
    }
    set dbu [$block getDbUnitsPerMicron]
    lappend fields [format {"cell_area_um2": %.1f} [expr {$cell_area / double($dbu) / $dbu}]]
    lappend fields [format {"cells": %d} $cell_count]

    foreach {key value} $extra {
        lappend fields "\"$key\": $value"
    }

    set handle [open $out_file w]
    puts $handle "\{\n  [join $fields ",\n  "]\n\}"
    close $handle
    puts "backend_figures: wrote $out_file"
}
