# ============================================================================
# regions.tcl
# Placement regions of the pass-through and the SRAM stacks
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

# ----------------------------------------------------------------------------
# Pass-through stages
# ----------------------------------------------------------------------------

# Each stage is held in a box of the band as wide as its cells need at the
# stage density, at the west pins, the die's centre and the east pins
set stage_density 0.5
set band_h [expr {$plan::band_uy - $plan::band_ly}]

foreach stage {west centre east} {
    set cells [plan::find_instances "(^|\[./\])u_passthrough\[./\]${stage}_"]
    if {[llength $cells] < 129} {
        error "regions: [llength $cells] cells found for the $stage stage of u_passthrough, 129 registers at least expected"
    }
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $plan::dbu / $plan::dbu}]
    }
    set width [expr {max(20.0, $area / $stage_density / $band_h)}]
    switch $stage {
        west   { set lx $plan::core_lx }
        centre { set lx [expr {$plan::centre_x - $width / 2}] }
        east   { set lx [expr {$plan::core_ux - $width}] }
    }

    set region [odb::dbRegion_create $plan::block passthrough_$stage]
    odb::dbBox_create $region [plan::to_dbu $lx] [plan::to_dbu $plan::band_ly] \
        [plan::to_dbu [expr {$lx + $width}]] [plan::to_dbu $plan::band_uy]
    set group [odb::dbGroup_create $region passthrough_$stage]
    foreach inst $cells { $group addInst $inst }
    puts [format "regions: %-7s %4d cells, %8.1f um2, x %7.1f to %7.1f" $stage [llength $cells] $area $lx [expr {$lx + $width}]]
}

# ----------------------------------------------------------------------------
# SRAM stacks
# ----------------------------------------------------------------------------

# Stacks in order from the band outwards
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set channel     $::env(RIM_TOP_PIN_CHANNEL)
set north {}
set south {}
foreach inst [$plan::block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set y [expr {[$box yMin] / double($plan::dbu)}]
    if {$y >= $plan::band_uy} {
        lappend north [list $y $inst]
    } else {
        lappend south [list [expr {-$y}] $inst]
    }
}
set stacks [dict create]
dict set stacks north [lmap entry [lsort -real -index 0 $north] { lindex $entry 1 }]
dict set stacks south [lmap entry [lsort -real -index 0 $south] { lindex $entry 1 }]

set owner [dict create]
set rank  [dict create]
dict for {side insts} $stacks {
    foreach inst $insts position [lsearch -all $insts *] {
        dict set rank $inst [list $side $position]
    }
}

proc wrapper_prefix {inst} {
    string range [$inst getName] 0 [expr {[string last . [$inst getName]]}]
}

# Own logic: the wrapper's registers, then every gate or tie cell whose
# loads are all this SRAM's pins or its own logic
foreach inst [dict keys $rank] {
    set prefix [wrapper_prefix $inst]
    foreach cell [$plan::block getInsts] {
        if {[string first $prefix [$cell getName]] == 0 && $cell ne $inst} {
            dict set owner $cell $inst
        }
    }
}

proc loads_of {cell} {
    set loads {}
    foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]] > 0} { return {} }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads [$load getInst] }
        }
    }
    return $loads
}

for {set pass 0} {$pass < 3} {incr pass} {
    foreach net [$plan::block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            if {[dict exists $owner $cell] || [dict exists $rank $cell] || [string match {*$_*} [$cell getName]]} continue
            set loads [loads_of $cell]
            if {$loads eq ""} continue
            set sram ""
            foreach load $loads {
                if {[dict exists $rank $load]} {
                    set found $load
                } elseif {[dict exists $owner $load]} {
                    set found [dict get $owner $load]
                } else {
                    set sram ""
                    break
                }
                if {$sram ne "" && $found ne $sram} { set sram ""; break }
                set sram $found
            }
            if {$sram ne ""} { dict set owner $cell $sram }
        }
    }
}

# A gate that joins the read data of two or more SRAMs of one stack sits
# beside the one of them nearest the band
set joined 0
foreach cell [$plan::block getInsts] {
    if {[dict exists $owner $cell] || [dict exists $rank $cell] || [[$cell getMaster] isBlock]} continue
    set sources {}
    foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[dict exists $owner $source] && [string match *rdata* [$source getName]]} {
            lappend sources [dict get $owner $source]
        }
    }
    set sources [lsort -unique $sources]
    if {[llength $sources] < 2} continue
    set sides [lsort -unique [lmap sram $sources { lindex [dict get $rank $sram] 0 }]]
    if {[llength $sides] != 1} continue
    set nearest [lindex [lsort -integer -index 1 [lmap sram $sources { list $sram [lindex [dict get $rank $sram] 1] }]] 0 0]
    dict set owner $cell $nearest
    incr joined
}

# Each SRAM's own logic is held in its pin channel. The channel of the
# lowest south SRAM lies along the die's south edge and holds the buffers
# of the south ports, which a region there pushed out above the stack, so
# that SRAM's logic is left to the placer.
set members [dict create]
dict for {cell sram} $owner { dict lappend members $sram $cell }

dict for {side insts} $stacks {
    foreach inst $insts position [lsearch -all $insts *] {
        set box  [$inst getBBox]
        set name "sram_${side}_[expr {$position + 1}]"
        if {$side eq "south" && $position == [llength $insts] - 1} {
            puts [format "regions: %-14s %-40s left to the placer" $name [$inst getName]]
            continue
        }
        set region [odb::dbRegion_create $plan::block $name]
        odb::dbBox_create $region [$box xMin] [expr {[$box yMin] - [plan::to_dbu $channel]}] [$box xMax] [$box yMin]
        set group [odb::dbGroup_create $region $name]
        set cells [expr {[dict exists $members $inst] ? [dict get $members $inst] : {}}]
        foreach cell $cells { $group addInst $cell }
        puts [format "regions: %-14s %-40s %4d cells" $name [$inst getName] [llength $cells]]
    }
}
puts "regions: $joined read multiplexer gates beside the SRAM of their pair nearest the band"

# ----------------------------------------------------------------------------
# Keep-out beside the stacks
# ----------------------------------------------------------------------------

# The strips beside each stack carry the nets that pass it, so no cell is
# placed there. Only the pin channels under the SRAMs take cells.
set sram_box [[lindex [dict get $stacks north] 0] getBBox]
set sram_lx  [$sram_box xMin]
set sram_ux  [$sram_box xMax]
set north_ly [expr {[[[lindex [dict get $stacks north] 0] getBBox] yMin] - [plan::to_dbu $channel]}]
set south_uy [[[lindex [dict get $stacks south] 0] getBBox] yMax]
set spine_lx [plan::to_dbu $plan::spine_lx]
set spine_ux [plan::to_dbu $plan::spine_ux]
set zones [list \
    $north_ly [plan::to_dbu $plan::core_uy] \
    [plan::to_dbu $plan::core_ly] $south_uy]
foreach {zone_ly zone_uy} $zones {
    foreach {lx ux} [list $spine_lx $sram_lx $sram_ux $spine_ux] {
        odb::dbBlockage_create $plan::block $lx $zone_ly $ux $zone_uy
        puts [format "blockages: x %7.1f to %7.1f, y %7.1f to %7.1f" \
            [expr {$lx / double($plan::dbu)}] [expr {$ux / double($plan::dbu)}] \
            [expr {$zone_ly / double($plan::dbu)}] [expr {$zone_uy / double($plan::dbu)}]]
    }
}
