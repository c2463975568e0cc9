# ============================================================================
# area_classes.tcl
# Cells, connections and SRAM input timing of a layout
# ============================================================================

# AREA_DATABASE is a final database. AREA_CELLS, when set, receives every
# instance with its place and every connection. AREA_TIMING, when set,
# receives the worst path of each SRAM pin for AREA_CHECK (min or max), and
# AREA_SLACK the worst setup slack at each cell's outputs, both timed with
# AREA_LIBERTY, AREA_SDC and AREA_SPEF.

if {[info exists ::env(AREA_LIBERTY)]} {
    foreach liberty $::env(AREA_LIBERTY) {
        read_liberty $liberty
    }
}
read_db $::env(AREA_DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# ----------------------------------------------------------------------------
# Instances and connections
# ----------------------------------------------------------------------------

# Lines are tab separated: I name master x y (um, lower left), P inst pin
# direction net x y (um, pin centre), B port direction net
if {[info exists ::env(AREA_CELLS)]} {
    set handle [open $::env(AREA_CELLS) w]
    set instances 0
    set pins 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        puts $handle [join [list I [$inst getName] [[$inst getMaster] getName] \
                                [format %.3f [expr {[$box xMin] / $units}]] \
                                [format %.3f [expr {[$box yMin] / $units}]]] \t]
        incr instances
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set type [$net getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} {
                lassign [list [$box xMin] [$box yMin]] pin_x pin_y
            }
            puts $handle [join [list P [$inst getName] [[$iterm getMTerm] getName] \
                                    [$iterm getIoType] [$net getName] \
                                    [format %.3f [expr {$pin_x / $units}]] \
                                    [format %.3f [expr {$pin_y / $units}]]] \t]
            incr pins
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set type [$net getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        puts $handle [join [list B [$bterm getName] [$bterm getIoType] [$net getName]] \t]
    }
    close $handle
    puts "area_classes: $instances instances and $pins pins written to $::env(AREA_CELLS)"
}

# ----------------------------------------------------------------------------
# SRAM timing
# ----------------------------------------------------------------------------

# One line per SRAM signal pin: the worst path to each input, and through
# each output, with the delay of every cell on the path (inst:ns)
proc path_line {pin_name kind check path_ends} {
    if {[llength $path_ends] == 0} {
        return [join [list $pin_name $kind $check none none none none -] \t]
    }
    set path_end [lindex $path_ends 0]
    set clock_path [$path_end target_clk_path]
    if {$clock_path eq "NULL" || $clock_path eq ""} {
        set clock_arrival none
    } else {
        set clock_arrival [format %.4f [expr {[$clock_path arrival] * 1e9}]]
    }
    set delays {}
    set previous_inst ""
    set previous_arrival 0.0
    foreach point [get_property $path_end points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst [get_full_name [get_property $point_pin instance]]
        if {$inst ne "" && $inst eq $previous_inst} {
            lappend delays "$inst:[format %.4f [expr {$arrival - $previous_arrival}]]"
        }
        set previous_inst $inst
        set previous_arrival $arrival
    }
    if {$delays eq {}} {
        set delays -
    }
    return [join [list $pin_name $kind $check \
                      [format %.4f [expr {[$path_end slack] * 1e9}]] \
                      [format %.4f [expr {[$path_end margin] * 1e9}]] \
                      [format %.4f [expr {[$path_end data_arrival_time] * 1e9}]] \
                      $clock_arrival [join $delays ,]] \t]
}

if {[info exists ::env(AREA_TIMING)] || [info exists ::env(AREA_SLACK)]} {
    set ::clock_tree_built 1
    read_sdc $::env(AREA_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(AREA_SPEF)
}

if {[info exists ::env(AREA_TIMING)]} {
    set check $::env(AREA_CHECK)
    set handle [open $::env(AREA_TIMING) w]
    puts $handle "pin\tkind\tcheck\tslack_ns\tmargin_ns\tarrival_ns\tclock_ns\tcells"
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set sta_pin [get_pins -quiet $pin_name]
            if {$sta_pin eq ""} {
                error "area_classes: no timing pin $pin_name"
            }
            if {[$iterm isInputSignal]} {
                set path_ends [find_timing_paths -to $sta_pin -path_delay $check -group_path_count 1]
                puts $handle [path_line $pin_name input $check $path_ends]
            } else {
                set path_ends [find_timing_paths -through $sta_pin -path_delay $check -group_path_count 1]
                puts $handle [path_line $pin_name output $check $path_ends]
            }
            incr count
        }
    }
    close $handle
    puts "area_classes: $count SRAM pins timed ($check) in $::env(AREA_TIMING)"
}

# ----------------------------------------------------------------------------
# Cell slack
# ----------------------------------------------------------------------------

# Unconstrained outputs are written as none
if {[info exists ::env(AREA_SLACK)]} {
    set handle [open $::env(AREA_SLACK) w]
    puts $handle "inst\tslack_ns"
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            continue
        }
        set worst ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set sta_pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$sta_pin eq ""} {
                continue
            }
            set slack [get_property $sta_pin slack_max]
            if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            set worst none
        } else {
            set worst [format %.4f $worst]
        }
        puts $handle "[$inst getName]\t$worst"
        incr count
    }
    close $handle
    puts "area_classes: $count cells' setup slack in $::env(AREA_SLACK)"
}
