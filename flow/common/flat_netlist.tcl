# ============================================================================
# flat_netlist.tcl
# Final netlist of a level with its antenna diodes
# ============================================================================

set level    $::env(FLAT_LEVEL)
set netlist  $::env(FLAT_NETLIST)
set counts   $::env(FLAT_COUNTS)

file delete -force $netlist $counts
file mkdir [file dirname $netlist]

# The database holds its own technology and masters
read_db $::env(FLAT_DB)

set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "flat_netlist: $::env(FLAT_DB) holds [$block getName], not $level"
}

# Masters in use
set instances_of [dict create]
foreach instance [$block getInsts] {
    dict incr instances_of [[$instance getMaster] getName]
}

# The flow's 6_final.v leaves out every master whose LEF class the flow
# scripts take as physical only, CORE ANTENNACELL among them, so it holds
# no diodes. Only masters without a signal pin are left out here (fill,
# decap, tap).
set removed {}
set removed_instances 0
set diode_masters {}
set diodes 0
foreach master_name [lsort [dict keys $instances_of]] {
    set master [[ord::get_db] findMaster $master_name]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {!$signal_pins} {
        lappend removed $master_name
        incr removed_instances [dict get $instances_of $master_name]
    }
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        lappend diode_masters $master_name
        incr diodes [dict get $instances_of $master_name]
    }
}

write_verilog -remove_cells $removed $netlist

# Counts for the driver
proc json_names {names} {
    return "\[[join [lmap name $names {format {"%s"} $name}] {, }]\]"
}

set handle [open $counts w]
puts $handle "\{"
puts $handle "  \"level\": \"$level\","
puts $handle "  \"database\": \"$::env(FLAT_DB)\","
puts $handle "  \"netlist\": \"$netlist\","
puts $handle "  \"instances\": [llength [$block getInsts]],"
puts $handle "  \"removed_masters\": [json_names $removed],"
puts $handle "  \"removed_instances\": $removed_instances,"
puts $handle "  \"diode_masters\": [json_names $diode_masters],"
puts $handle "  \"diodes\": $diodes"
puts $handle "\}"
close $handle

puts "flat_netlist: $level has $diodes diodes, [llength [$block getInsts]] instances, $removed_instances left out"
