# ============================================================================
# handoff_timing.tcl
# Port timing of a level, flat or by its view
# ============================================================================

set top_cell  $::env(HANDOFF_TOP)
set clocks    $::env(HANDOFF_CLOCKS)
set out_file  $::env(HANDOFF_OUT)

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_LEFS)]} {
    foreach lef $::env(HANDOFF_LEFS) {
        read_lef $lef
    }
}
foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
}
foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $top_cell

# Each entry is INSTANCE=FILE, where the instance / stands for the level
# itself and any other names a partition copy that shares the file
if {[info exists ::env(HANDOFF_SPEF)]} {
    foreach entry $::env(HANDOFF_SPEF) {
        lassign [split $entry =] instance spef
        if {$instance eq "/"} {
            read_spef $spef
        } else {
            read_spef -path $instance $spef
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The base constraints carry clocks, modes and exceptions but no port
# delays or loads. Uncertainty is cleared so that a slack converts to a
# margin by the period alone.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# One port a line: name, direction and the load of an output (pF)
set inputs  {}
set outputs {}
set loads   [dict create]
set handle [open $::env(HANDOFF_PORTS)]
foreach line [split [read $handle] \n] {
    lassign [split $line \t] name direction load
    if {$direction eq "input"} {
        lappend inputs $name
    } elseif {$direction eq "output"} {
        lappend outputs $name
        dict set loads $name $load
    }
}
close $handle

# ----------------------------------------------------------------------------
# Worst path of one port
# ----------------------------------------------------------------------------

# Returns {required arrival slack} of the worst path that report_checks
# finds, or an empty list where it finds none. The report has one line for
# each path group (recovery checks stand in a group of their own), so the
# least slack of them is taken. A report that cannot be read stops the run.
proc worst_path {arguments} {
    with_output_to_variable text {report_checks {*}$arguments -format end -digits 5}
    if {[string match "*No paths found*" $text]} {
        return {}
    }
    set number {-?[0-9]+\.[0-9]+}
    set worst {}
    foreach {line required arrival slack verdict} \
        [regexp -all -inline -line "($number)\\s+($number)\\s+($number)\\s+\\((MET|VIOLATED)\\)\\s*$" $text] {
        if {![llength $worst] || $slack < [lindex $worst 2]} {
            set worst [list $required $arrival $slack]
        }
    }
    if {![llength $worst]} {
        error "handoff_timing: cannot read report_checks $arguments:\n$text"
    }
    return $worst
}

set results {}

# One data input a line: name and the largest slew of its tables (ns)
set side_slews [dict create]
if {[info exists ::env(HANDOFF_SIDE_SLEWS)]} {
    set handle [open $::env(HANDOFF_SIDE_SLEWS)]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] name slew
        dict set side_slews $name $slew
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Inputs against each clock
# ----------------------------------------------------------------------------

# Every input arrives at 0 against each clock in turn, and only that
# clock's captures count. The setup margin is then the period less the
# slack and the hold margin the negated slack, as a timing model states
# them.
#
# The timing model states each input's setup arcs with every other data
# input at the largest slew of its own tables, and late slews merge where
# paths meet, so flat timing holds the others' late slews there while the
# input under test is at 0. Its hold arcs match the others' early slews at 0.
dict for {name slew} $side_slews {
    set_input_transition -max $slew [get_ports $name]
}
foreach clock [expr {[llength $inputs] ? $clocks : {}}] {
    set period [get_property [get_clocks $clock] period]
    set ports [get_ports $inputs]
    set_input_delay 0 -clock $clock $ports
    foreach port $inputs {
        if {[dict exists $side_slews $port]} {
            set_input_transition -max 0 [get_ports $port]
        }
        foreach edge {rise fall} {
            set path [worst_path [list -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]]
            lappend results [list $port $clock setup $edge \
                [expr {[llength $path] ? [format %.5f [expr {$period - [lindex $path 2]}]] : "none"}]]
            set path [worst_path [list -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]]
            lappend results [list $port $clock hold $edge \
                [expr {[llength $path] ? [format %.5f [expr {-[lindex $path 2]}]] : "none"}]]
        }
        if {[dict exists $side_slews $port]} {
            set_input_transition -max [dict get $side_slews $port] [get_ports $port]
        }
    }
    unset_input_delay -clock $clock $ports
}
dict for {name slew} $side_slews {
    set_input_transition -max 0 [get_ports $name]
}

# ----------------------------------------------------------------------------
# Outputs from each clock
# ----------------------------------------------------------------------------

# With no input delays left, only registers launch, so the arrival at the
# output is the clock-to-output delay, late and early
dict for {port value} $loads {
    set_load $value [get_ports $port]
}
foreach clock [expr {[llength $outputs] ? $clocks : {}}] {
    set ports [get_ports $outputs]
    set_output_delay 0 -clock $clock $ports
    foreach port $outputs {
        foreach edge {rise fall} {
            foreach {check delay} {clock_out_max max clock_out_min min} {
                set path [worst_path [list -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay]]
                lappend results [list $port $clock $check $edge \
                    [expr {[llength $path] ? [format %.5f [lindex $path 1]] : "none"}]]
            }
        }
    }
    unset_output_delay -clock $clock $ports
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set handle [open $out_file.new w]
puts $handle [join {port clock check edge ns} \t]
foreach row $results {
    puts $handle [join $row \t]
}
close $handle
file rename -force $out_file.new $out_file
puts "handoff_timing: [llength $results] figures of $top_cell in $out_file"
