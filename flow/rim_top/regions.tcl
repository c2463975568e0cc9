# ============================================================================
# regions.tcl
# Placement regions of the pass-through stages
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set stage_density 0.5
set band_h  [expr {$plan::band_uy - $plan::band_ly}]

# Each stage is held in a box of the band as wide as its cells need at the
# stage density, at the west pins, the die's centre and the east pins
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
