# ============================================================================
# flat_timing.tcl
# Flat timing of rim_top with the partitions' netlists
# ============================================================================

set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set out_dir    $::env(FLAT_OUT)
set top_cell   $::env(FLAT_TOP)
set partition  $::env(FLAT_PARTITION)
set instances  $::env(FLAT_INSTANCES)
set top_spef   [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set dev_run    [expr {[info exists ::env(FLAT_DEV_NO_TOP_SPEF)] && $::env(FLAT_DEV_NO_TOP_SPEF) eq "1"}]
set path_count     10
set crossing_count 5

# Warning texts of the timer, which differ between tools
source $::env(FLAT_TOOL_TCL)

set stem $out_dir/${mode}_${corner}
file mkdir $out_dir
file delete -force $stem.json $stem.spef.json
set started [clock milliseconds]

# The top's parasitics may be left out only on a development run
if {$top_spef eq "" && !$dev_run} {
    error "flat_timing: FLAT_TOP_SPEF is not set"
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_number {value} {
    if {![string is double -strict $value] || [string match -nocase *inf* $value] || [string match -nocase *nan* $value]} {
        return null
    }
    return [format %.4f $value]
}

proc json_object {pairs {indent "  "}} {
    set items {}
    foreach {key value} $pairs {
        lappend items "$indent[json_string $key]: $value"
    }
    return "\{\n[join $items ",\n"]\n[string range $indent 2 end]\}"
}

proc json_list {values {indent "  "}} {
    if {![llength $values]} {
        return {[]}
    }
    return "\[\n$indent[join $values ",\n$indent"]\n[string range $indent 2 end]\]"
}

proc region_of {name} {
    global instances
    foreach instance $instances {
        if {[string first $instance/ $name] == 0} {
            return $instance
        }
    }
    return top
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)

# Hierarchical pins are needed twice: read_spef -path refuses the
# partition's port nets on a flattened design, and the crossing reports
# go through the partitions' boundary pins.
link_design -hier $top_cell

# The partition must have linked to its netlist, never to a library cell
if {[llength [get_lib_cells -quiet */$partition]]} {
    error "flat_timing: $partition is a library cell here, so the partitions are not timed flat"
}
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
        error "flat_timing: $instance is not a hierarchical instance of $partition"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A top net that feeds two ports of one partition copy, such as a scan
# input that is also a data bit, takes the entries of both port nets of
# the partition's SPEF, and the timer sums them with a warning. That sum
# is the net's load, so the warning is counted apart. Any other summed net
# stays a fault.
proc partition_port_pins {net_name path} {
    if {$path eq ""} {
        return {}
    }
    set ports {}
    foreach pin [get_pins -quiet $path/*] {
        foreach net [get_nets -quiet -of_objects $pin] {
            if {[get_full_name $net] eq $net_name} {
                lappend ports [get_full_name $pin]
            }
        }
    }
    return $ports
}

# Each file is read on its own, so that its warnings stay with it
set spef_reads {}
if {$top_spef ne ""} {
    lappend spef_reads [list $top_spef ""]
}
foreach instance $instances {
    lappend spef_reads [list $::env(FLAT_PARTITION_SPEF) $instance]
}
set spef_text ""
set spef_files {}
foreach read $spef_reads {
    lassign $read file path
    set command [expr {$path eq "" ? [list read_spef $file] : [list read_spef -path $path $file]}]
    tee -variable read_text $command
    append spef_text $read_text \n

    # A net or pin that the netlist lacks is dropped with a warning, and so
    # is every node that it leaves unjoined. The timer prints no more than
    # 1000 warnings of one kind, and its notice of that counts as another
    # warning, so the run still fails. Summed entries pass only for a net on
    # several ports of the partition.
    set found [dict create unmatched_nets {} unmatched_pins {} unmatched_nodes {} summed_port_nets {} \
                   other_warnings {}]
    foreach line [regexp -all -inline -line {^\[WARNING [^\]]*\].*$} $read_text] {
        set kind other_warnings
        foreach {pattern_kind pattern} $spef_warning_patterns {
            if {[regexp $pattern $line -> name]} {
                set kind $pattern_kind
                break
            }
        }
        if {$kind eq "summed_port_nets" && [llength [partition_port_pins $name $path]] <= 1} {
            set kind other_warnings
        }
        dict lappend found $kind [expr {$kind eq "other_warnings" ? $line : $name}]
    }
    set counts {}
    set examples {}
    dict for {kind names} $found {
        set names [expr {$kind eq "other_warnings" ? $names : [lsort -unique $names]}]
        lappend counts $kind [llength $names]
        lappend examples $kind [json_list [lmap name [lrange $names 0 4] {json_string $name}]]
    }
    lappend spef_files [json_object [concat [list file [json_string $file] path [json_string $path]] $counts \
                                         [list examples [json_object $examples "          "]]] "        "]
}

# Written before the timing, which may stop on a bad read
set handle [open $stem.spef.json w]
puts $handle [json_object [list files [json_list $spef_files "    "]]]
close $handle

# The timer checks the joins of the parasitic networks when it first finds
# delays, so delays are found here to keep its warnings with the parasitics
tee -variable annotation_text {report_parasitic_annotation -report_unannotated}
tee -variable annotation_text -append sta::find_delays

set spef_handle [open $stem.parasitics.txt w]
puts $spef_handle $spef_text
puts $spef_handle $annotation_text
close $spef_handle

set spef_warnings [llength [regexp -all -inline -line {^\[WARNING [^\]]*\].*$} $spef_text]]

# Unannotated drivers by region and kind, from the listing after each
# count. Tie cells drive constant nets, which no timing path uses.
set drivers [dict create]
foreach region [concat top $instances] {
    foreach kind {unannotated_tie unannotated_port unannotated_other partial} {
        dict set drivers $region $kind 0
    }
}
set unjoined_loads 0
set section ""
foreach line [split $annotation_text \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
        set section partial
    } elseif {[regexp {^Found (\d+) unannotated drivers} $line]} {
        set section unannotated
    } elseif {[regexp $unjoined_loads_pattern $line -> loads]} {
        incr unjoined_loads $loads
    } elseif {$section ne "" && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
        set kind $section
        if {$section eq "unannotated"} {
            set cell [get_cells -quiet [file dirname $pin]]
            if {[llength [get_ports -quiet $pin]]} {
                set kind unannotated_port
            } elseif {[llength $cell] && [string match *tie* [get_property $cell ref_name]]} {
                set kind unannotated_tie
            } else {
                set kind unannotated_other
            }
        }
        set region [region_of $pin]
        dict set drivers $region $kind [expr {[dict get $drivers $region $kind] + 1}]
    }
}

# A top net that reaches several copies of the partition
set boundary_nets [dict create]
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            dict lappend boundary_nets [get_full_name $net] $instance
        }
    }
}
set shared_nets 0
dict for {net copies} $boundary_nets {
    if {[llength [lsort -unique $copies]] > 1} {
        incr shared_nets
    }
}

# One net inside each copy, to show that -path reached it
set probe_nets {}
foreach instance $instances {
    set pin [lindex [get_pins -quiet $instance/*/Q] 0]
    if {$pin eq ""} {
        error "flat_timing: no register output under $instance to probe"
    }
    set net [get_nets -of_objects $pin]
    with_output_to_variable net_text {report_net -digits 5 $net}
    set wire_cap [expr {[regexp {Wire capacitance:\s*(\S+)} $net_text -> value] ? $value : ""}]
    lappend probe_nets [list $instance [get_full_name $net] $wire_cap]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The constraints read as at sign-off, after the tree, so clocks are
# propagated and port budgets count from the mean register arrival. The
# partitions' registers now take part in that mean.
set ::clock_tree_built 1
tee -variable sdc_text [list read_sdc $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $stem.sdc

set sdc_messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\]]*\].*$} $sdc_text]

set reference_pins {}
foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    set pin [expr {$at >= 0 ? [get_full_name [lindex $words $at+1]] : ""}]
    lappend reference_pins [get_name $clock] [json_string $pin]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set figures {}
foreach {check delay} {setup max hold min} {
    set worst    [expr {[sta::worst_slack_cmd $delay] * 1e9}]
    set tns      [expr {[sta::total_negative_slack_cmd $delay] * 1e9}]
    set failing  [sta::endpoint_violation_count $delay]
    dict set figures $check [list $worst $tns $failing]
}

# Worst path to every endpoint, by where it starts and where it ends
set regions_json {}
foreach {check delay} {setup max hold min} {
    set matrix [dict create]
    set endpoints 0
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [expr {[$path_end slack] * 1e9}]
        set start_region [region_of [get_full_name [get_property $path_end startpoint]]]
        set end_region   [region_of [get_full_name [get_property $path_end endpoint]]]
        set key "$start_region -> $end_region"
        if {![dict exists $matrix $key]} {
            dict set matrix $key [list 1e30 0 0]
        }
        lassign [dict get $matrix $key] worst count failing
        dict set matrix $key [list [expr {min($worst, $slack)}] [incr count] [expr {$failing + ($slack < 0)}]]
        incr endpoints
    }
    set rows {}
    foreach key [lsort [dict keys $matrix]] {
        lassign [dict get $matrix $key] worst count failing
        lappend rows [json_object [list path [json_string $key] worst_slack_ns [json_number $worst] \
                                       endpoints $count failing $failing] "        "]
    }
    lappend regions_json $check [json_list $rows "      "]
    dict set figures ${check}_endpoints $endpoints
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# report_checks counts paths per group, so the tenth worst slack over all
# groups bounds the report to the ten worst endpoints
set path_file $stem.paths.rpt
set handle [open $path_file w]
puts $handle "Flat timing of $top_cell, mode $mode, corner $corner"
close $handle
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count $path_count \
                  -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange $ends 0 [expr {$path_count - 1}]]
    set handle [open $path_file a]
    puts $handle "\n==== $path_count worst $check paths\n"
    close $handle
    if {![llength $ends]} {
        continue
    }
    set bound [expr {[[lindex $ends end] slack] * 1e9 + 1e-4}]
    report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 \
        -sort_by_slack -slack_max $bound -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 3 >> $path_file
}

# ----------------------------------------------------------------------------
# Paths across the partition boundaries
# ----------------------------------------------------------------------------

set crossing_json {}
foreach instance $instances {
    set boundary [get_pins $instance/*]
    set entry {}
    foreach {check delay} {setup max hold min} {
        set handle [open $path_file a]
        puts $handle "\n==== Worst $check paths through the boundary of $instance\n"
        close $handle
        report_checks -path_delay $delay -through $boundary -group_path_count 2 -endpoint_path_count 1 \
            -sort_by_slack -format full_clock_expanded -fields {slew cap input_pins} -digits 3 >> $path_file

        set rows {}
        set worst ""
        set ends [find_timing_paths -path_delay $delay -through $boundary -group_path_count $crossing_count \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
        foreach path_end [lrange $ends 0 [expr {$crossing_count - 1}]] {
            set start [get_full_name [get_property $path_end startpoint]]
            set end   [get_full_name [get_property $path_end endpoint]]
            set slack [expr {[$path_end slack] * 1e9}]
            if {$worst eq ""} {
                set worst $slack
            }
            set from [region_of $start]
            set to   [region_of $end]
            set direction [expr {$from eq $instance ? ($to eq $instance ? "through" : "out") : "in"}]
            set clock [get_property $path_end endpoint_clock]
            lappend rows [json_object [list startpoint [json_string $start] endpoint [json_string $end] \
                                           direction [json_string $direction] \
                                           clock [json_string [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]] \
                                           slack_ns [json_number $slack]] "          "]
        }
        lappend entry ${check}_worst_ns [json_number $worst] ${check}_paths [json_list $rows "        "]
    }
    lappend crossing_json $instance [json_object $entry "      "]
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# Latency of the rising edge at every edge-triggered register, the
# partitions' trees included. The SRAMs are no registers here.
set latency_file $stem.latency.rpt
with_output_to_variable latency_text {
    report_clock_latency -digits 3
    report_clock_skew -setup -digits 3
    report_clock_skew -hold -digits 3
}
set handle [open $latency_file w]
puts $handle $latency_text
puts $handle [format "%-6s %-8s %7s %9s %9s %9s %9s %9s" clock region sinks late_min late_mean late_max early_min early_mean]

set latency_json {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set edge [lindex [$clock waveform] 0]
    set sums [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set region [region_of [get_full_name $pin]]
        set late   [get_property $pin arrival_max_rise]
        set early  [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "flat_timing: no arrival of $name at [get_full_name $pin]"
        }
        set late   [expr {$late - $edge}]
        set early  [expr {$early - $edge}]
        if {![dict exists $sums $region]} {
            dict set sums $region [list 0 1e30 0.0 -1e30 1e30 0.0]
        }
        lassign [dict get $sums $region] count late_min late_sum late_max early_min early_sum
        dict set sums $region [list [incr count] [expr {min($late_min, $late)}] [expr {$late_sum + $late}] \
                                   [expr {max($late_max, $late)}] [expr {min($early_min, $early)}] \
                                   [expr {$early_sum + $early}]]
    }
    set rows {}
    set top_mean ""
    foreach region [concat top $instances] {
        if {![dict exists $sums $region]} {
            continue
        }
        lassign [dict get $sums $region] count late_min late_sum late_max early_min early_sum
        set late_mean  [expr {$late_sum / $count}]
        set early_mean [expr {$early_sum / $count}]
        if {$region eq "top"} {
            set top_mean $late_mean
        }
        set offset [expr {$top_mean eq "" ? "" : $late_mean - $top_mean}]
        puts $handle [format "%-6s %-8s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" $name $region $count \
                          $late_min $late_mean $late_max $early_min $early_mean]
        lappend rows [json_object [list region [json_string $region] sinks $count \
                                       late_min_ns [json_number $late_min] late_mean_ns [json_number $late_mean] \
                                       late_max_ns [json_number $late_max] early_min_ns [json_number $early_min] \
                                       early_mean_ns [json_number $early_mean] \
                                       late_mean_from_top_ns [json_number $offset]] "        "]
    }
    lappend latency_json $name [json_list $rows "      "]
}
close $handle

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set elapsed [expr {([clock milliseconds] - $started) / 1000.0}]
set timing_json {}
foreach check {setup hold} {
    lassign [dict get $figures $check] worst tns failing
    lappend timing_json $check [json_object [list worst_slack_ns [json_number $worst] tns_ns [json_number $tns] \
                                                  failing_endpoints $failing \
                                                  endpoints [dict get $figures ${check}_endpoints]] "      "]
}

set probe_json {}
foreach probe $probe_nets {
    lassign $probe instance net wire_cap
    lappend probe_json [json_object [list instance [json_string $instance] net [json_string $net] \
                                         wire_capacitance [json_number $wire_cap]] "        "]
}
set unannotated_json {}
dict for {region kinds} $drivers {
    set pairs {}
    dict for {kind count} $kinds {
        lappend pairs $kind $count
    }
    lappend unannotated_json $region [json_object $pairs "        "]
}
set sdc_json [lmap message $sdc_messages {json_string $message}]

set summary [json_object [list \
    top              [json_string $top_cell] \
    partition        [json_string $partition] \
    instances        [json_list [lmap instance $instances {json_string $instance}] "    "] \
    mode             [json_string $mode] \
    corner           [json_string $corner] \
    development      [expr {$dev_run ? "true" : "false"}] \
    top_spef         [json_string $top_spef] \
    partition_spef   [json_string $::env(FLAT_PARTITION_SPEF)] \
    sdc              [json_string $::env(FLAT_SDC)] \
    sdc_messages     [json_list $sdc_json "    "] \
    reference_pins   [json_object $reference_pins "    "] \
    parasitics       [json_object [list spef_warnings $spef_warnings files [json_list $spef_files "      "] \
                                       unjoined_loads $unjoined_loads \
                                       boundary_nets [dict size $boundary_nets] \
                                       boundary_nets_shared $shared_nets \
                                       drivers [json_object $unannotated_json "      "] \
                                       probe_nets [json_list $probe_json "      "]] "    "] \
    timing           [json_object $timing_json "    "] \
    regions          [json_object $regions_json "    "] \
    crossings        [json_object $crossing_json "    "] \
    latency          [json_object $latency_json "    "] \
    reports          [json_object [list paths [json_string $path_file] latency [json_string $latency_file] \
                                       parasitics [json_string $stem.parasitics.txt]] "    "] \
    seconds          [json_number $elapsed] \
    complete         true]]

set handle [open $stem.json.new w]
puts $handle $summary
close $handle
file rename -force $stem.json.new $stem.json
puts "flat_timing: $mode $corner done in $elapsed s, summary $stem.json"
