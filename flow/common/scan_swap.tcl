# ============================================================================
# scan_swap.tcl
# Replaces every non-scan flop by its scan twin
# ============================================================================

# The swap is an odb edit because scan_replace crashes once the grid is
# built. Each flop keeps its name and connections. SCE joins the scan_en
# port and SCD holds the flop's own output until the chains are stitched.

set scan_db    [ord::get_db]
set scan_block [ord::get_db_block]

# Scan twins
set scan_twins [dict create]
set scan_map_handle [open $::env(PLATFORM_DIR)/cells/scan_map.txt]
while {[gets $scan_map_handle scan_line] >= 0} {
    if {[regexp {^\s*(#|$)} $scan_line]} {
        continue
    }
    lassign $scan_line scan_plain scan_twin
    dict set scan_twins $scan_plain [$scan_db findMaster $scan_twin]
}
close $scan_map_handle

set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    error "scan_swap: no scan_en port with a net"
}
set scan_enable_net [$scan_enable_port getNet]

# Swap
set scan_swapped 0
foreach scan_inst [$scan_block getInsts] {
    set scan_master_name [[$scan_inst getMaster] getName]
    if {![dict exists $scan_twins $scan_master_name]} {
        continue
    }
    set scan_name [$scan_inst getName]
    set scan_nets [dict create]
    foreach scan_iterm [$scan_inst getITerms] {
        set scan_net [$scan_iterm getNet]
        if {$scan_net ne "NULL"} {
            dict set scan_nets [[$scan_iterm getMTerm] getName] $scan_net
        }
    }
    odb::dbInst_destroy $scan_inst

    set scan_new [odb::dbInst_create $scan_block [dict get $scan_twins $scan_master_name] $scan_name]
    dict for {scan_pin scan_net} $scan_nets {
        [$scan_new findITerm $scan_pin] connect $scan_net
    }
    [$scan_new findITerm SCE] connect $scan_enable_net
    if {[dict exists $scan_nets Q]} {
        [$scan_new findITerm SCD] connect [dict get $scan_nets Q]
    } else {
        [$scan_new findITerm SCD] connect $scan_enable_net
    }
    incr scan_swapped
}

# Check
set scan_left 0
foreach scan_inst [$scan_block getInsts] {
    if {[dict exists $scan_twins [[$scan_inst getMaster] getName]]} {
        incr scan_left
    }
}
if {$scan_left > 0} {
    error "scan_swap: $scan_left non-scan flops left"
}
puts "scan_swap: $scan_swapped flops replaced by scan twins"
