# ============================================================================
# export_netlist.tcl
# Layout netlist and scan enable tree of a placed level
# ============================================================================

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Walks scan_en through buffers and inverters. Every test enable must be
# reached with even inversion, and no net of the tree may drive more than
# the Liberty fan-out limit.
set fanout_limit 8
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "export_netlist: no scan_en net"
}
set pending [list [list [$port getNet] 0]]
set tree_nets 0
set worst 0
set enabled [dict create]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    incr tree_nets
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
            set step [string match "sg13g2_inv_*" $master]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inversions + $step}]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCE" && $inversions % 2 == 0} {
            dict set enabled [$inst getName] 1
        }
    }
    set worst [expr {max($worst, $loads + [llength [$net getBTerms]] - 1)}]
}

set missing {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match "sg13g2_sdf*" $master] || [string match "sg13g2_slgcp_*" $master])
        && ![dict exists $enabled [$inst getName]]} {
        lappend missing [$inst getName]
    }
}
puts "export_netlist: scan_en tree of $tree_nets nets, largest fan-out $worst,\
      [dict size $enabled] test enables, [llength $missing] not reached"
if {[llength $missing] > 0} {
    error "export_netlist: scan_en does not reach [lrange $missing 0 9]"
}
if {$worst > $fanout_limit} {
    error "export_netlist: a scan_en net drives $worst loads, over $fanout_limit"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog $::env(SCAN_NETLIST)
