# ============================================================================
# backend_block_diodes.tcl
# Antenna diodes at the hardened partitions' signal pins
# ============================================================================

# The placed partition views state no gate or diffusion area, so the router's
# antenna check cannot judge a net that crosses a partition edge. Each
# partition input gets a diode beside its pin, and each gate that a
# partition output drives gets one beside that gate.
set diode_block  [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(RIM_TOP_DIODE_CELL)]
foreach diode_mterm [$diode_master getMTerms] {
    if {[$diode_mterm getSigType] eq "SIGNAL"} {
        set diode_pin $diode_mterm
    }
}

proc diode_place {block master mterm net x y name} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm [$mterm getName]] connect $net
}

set diode_count 0
foreach diode_inst [$diode_block getInsts] {
    if {[lsearch -exact $::env(RIM_TOP_DIODE_BLOCKS) [[$diode_inst getMaster] getName]] < 0} {
        continue
    }
    foreach diode_iterm [$diode_inst getITerms] {
        set diode_net [$diode_iterm getNet]
        if {$diode_net eq "NULL" || [$diode_net isSpecial]
                || [[$diode_iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }

        # Partition input: beside its own pin
        if {[$diode_iterm isInputSignal]} {
            lassign [$diode_iterm getAvgXY] found diode_x diode_y
            diode_place $diode_block $diode_master $diode_pin $diode_net $diode_x $diode_y \
                diode_block_[incr diode_count]
            continue
        }

        # Partition output: beside every gate on its net
        foreach diode_load [$diode_net getITerms] {
            set diode_load_inst [$diode_load getInst]
            if {![$diode_load isInputSignal] || [[$diode_load_inst getMaster] isBlock]} {
                continue
            }
            lassign [$diode_load getAvgXY] found diode_x diode_y
            diode_place $diode_block $diode_master $diode_pin $diode_net $diode_x $diode_y \
                diode_block_[incr diode_count]
        }
    }
}
puts "backend_block_diodes: $diode_count diodes placed at partition pins and the gates they drive"

global_connect
detailed_placement
check_placement -verbose
