# ============================================================================
# clock_pins.tcl
# Arrival and slew at every pin of the clock network
# ============================================================================

# One corner and one mode a session. Pins go to CLOCK_OUT as tab-separated
# rows: clock, pin, kind, late and early arrival (ns), slew (ns) and the
# slew limit that the constraints or the library give, if it is broken.

set corner $::env(CLOCK_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib
set corner_files [dict create \
    slow sg13g2_stdcell_slow_1p08V_125C \
    typ  sg13g2_stdcell_typ_1p20V_25C \
    fast sg13g2_stdcell_fast_1p32V_m40C]
set macro_files [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

read_liberty $lib_dir/[dict get $corner_files $corner].lib
foreach macro $::env(LEVEL_MACROS) {
    read_liberty $lib_dir/${macro}_[dict get $macro_files $corner].lib
}
read_db $::env(CLOCK_ODB)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(FLOW_COMMON)/layer_rc.tcl
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Broken slew limits
# ----------------------------------------------------------------------------

# report_check_types prints its table rather than returning it
set broken [dict create]
set table $::env(CLOCK_OUT).slew
report_check_types -max_slew -violators -no_line_splits > $table
set handle [open $table]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        dict set broken $pin $limit
    }
}
close $handle

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

set handle [open $::env(CLOCK_OUT) w]
puts $handle "clock\tpin\tkind\tlate_ns\tearly_ns\tslew_ns\tbroken_limit_ns"
set count 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            continue
        }
        if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock_name] < 0} {
            continue
        }
        set name [get_full_name $pin]
        set cell [get_property [get_property $pin instance] ref_name]
        if {[string match RM_* $cell]} {
            set kind macro
        } elseif {[get_property $pin is_register_clock]} {
            set kind register
        } elseif {[string match *gcp* $cell]} {
            set kind gate
        } else {
            set kind tree
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set slew  [get_property $pin slew_max]
        set limit [expr {[dict exists $broken $name] ? [dict get $broken $name] : ""}]
        puts $handle "$clock_name\t$name\t$kind\t$late\t$early\t$slew\t$limit"
        incr count
    }
}
close $handle
puts "clock_pins: $count pins of [llength [all_clocks]] clocks in $::env(CLOCK_OUT)"
