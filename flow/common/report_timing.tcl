# ============================================================================
# report_timing.tcl
# Placed timing per mode at the slow corner
# ============================================================================

# Each mode's SDC is read in a session of its own, from the placed
# database, with the slow libraries alone and wires estimated from the
# placement by the committed per-layer RC. Paths go to a text report and
# the figures to JSON for later correlation and margin work.

set level   $::env(LEVEL)
set results $::env(LEVEL_RESULTS)
set out_dir $::env(LEVEL_BUILD)
set stage   [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "place"}]
set mode    $::env(TIMING_MODE)
set path_count 20

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(LEVEL_MACROS) {
    read_liberty $::env(PLATFORM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_db $results/3_place.odb
read_sdc $::env(FLOW_ROOT)/sdc/${level}_${mode}.sdc
source $::env(FLOW_COMMON)/clock_gate_latency.tcl
source $::env(FLOW_COMMON)/layer_rc.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Text report
# ----------------------------------------------------------------------------

set text_file $out_dir/timing_${stage}_${mode}.rpt
report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} \
    -digits 3 > $text_file
report_checks -path_delay min -group_path_count $path_count -fields {slew cap fanout} \
    -digits 3 >> $text_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $text_file

# ----------------------------------------------------------------------------
# Figures by clock
# ----------------------------------------------------------------------------

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n} $text]\""
}

proc path_summary {path_end} {
    set path [$path_end path]
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set clock [get_property $path_end endpoint_clock]
    set clock_name [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]
    return [list $start $end $clock_name [expr {[$path_end slack] * 1e9}]]
}

set clocks_json {}
foreach delay {max min} {
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set figures [dict create]
    set worst {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lassign [path_summary $path_end] start end clock_name slack
        if {$clock_name eq ""} {
            set clock_name unclocked
        }
        if {![dict exists $figures $clock_name]} {
            dict set figures $clock_name [list 1e30 0.0 0 0]
        }
        lassign [dict get $figures $clock_name] wns tns endpoints failing
        set wns [expr {min($wns, $slack)}]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
        incr endpoints
        dict set figures $clock_name [list $wns $tns $endpoints $failing]
        lappend worst [list $start $end $clock_name $slack]
    }
    dict for {clock_name values} $figures {
        lassign $values wns tns endpoints failing
        lappend clocks_json [format {{"clock": %s, "check": "%s", "worst_ns": %.4f, "wns_ns": %.4f, "tns_ns": %.4f, "endpoints": %d, "failing": %d}} \
                                 [json_string $clock_name] $kind $wns [expr {min(0.0, $wns)}] $tns $endpoints $failing]
        puts [format "timing: %-6s %-6s %-10s worst %8.3f ns  WNS %8.3f ns  TNS %10.3f ns  %d of %d endpoints failing" \
                  $mode $kind $clock_name $wns [expr {min(0.0, $wns)}] $tns $failing $endpoints]
    }
    set paths_json($kind) [lmap entry [lrange [lsort -real -index 3 $worst] 0 [expr {$path_count - 1}]] {
        lassign $entry start end clock_name slack
        format {{"startpoint": %s, "endpoint": %s, "clock": %s, "slack_ns": %.4f}} \
            [json_string $start] [json_string $end] [json_string $clock_name] $slack
    }]
}

# ----------------------------------------------------------------------------
# JSON
# ----------------------------------------------------------------------------

set json_file $out_dir/timing_${stage}_${mode}.json
set handle [open $json_file w]
puts $handle "{"
puts $handle "  \"level\": [json_string $level],"
puts $handle "  \"stage\": [json_string $stage],"
puts $handle "  \"mode\": [json_string $mode],"
puts $handle "  \"corner\": \"slow_1p08V_125C\","
puts $handle "  \"parasitics\": \"placement estimate, the level's layer_rc.csv\","
puts $handle "  \"clocks\": \[\n    [join $clocks_json ",\n    "]\n  \],"
puts $handle "  \"worst_setup_paths\": \[\n    [join $paths_json(setup) ",\n    "]\n  \],"
puts $handle "  \"worst_hold_paths\": \[\n    [join $paths_json(hold) ",\n    "]\n  \]"
puts $handle "}"
close $handle
puts "timing: wrote $text_file and $json_file"
