# ============================================================================
# synth.tcl
# gatesyn synthesis of one level of the design
# ============================================================================

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT_DIR)
set threads   $::env(SYNTH_THREADS)

proc env_list {name} {
    if {[info exists ::env($name)]} { return [string trim $::env($name)] }
    return {}
}

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first because the first library sets the units,
# and the macros' Liberty comes last.
foreach liberty [env_list SYNTH_LIBERTY] {
    read_liberty $liberty
}
foreach liberty [env_list SYNTH_MACRO_LIBERTY] {
    read_liberty $liberty
}

read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef [env_list SYNTH_LEFS] {
    read_lef $lef
}

set_dont_use [env_list SYNTH_DONT_USE]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that the RTL structure
# check and the equivalence check pair every register of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells [env_list SYNTH_CLOCK_GATE]

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

set read_options [list -top $top]
foreach folder [env_list SYNTH_INCLUDE_DIRS] {
    lappend read_options -include $folder
}
foreach module [env_list SYNTH_BLACKBOXES] {
    lappend read_options -blackbox $module
}
foreach parameter [env_list SYNTH_PARAMETERS] {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}[env_list SYNTH_SOURCES]

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results                  > $out_dir/$top.results.txt
report_estimate -path_count 4   > $out_dir/$top.estimate.txt
report_cell_usage -flat         > $out_dir/$top.cells.txt
report_design_area              > $out_dir/$top.area.txt
report_checks -path_count 20    > $out_dir/$top.paths.txt

write_netlist $out_dir/$top.v
