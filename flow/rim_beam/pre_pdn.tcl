# ============================================================================
# pre_pdn.tcl
# Wiring strip west of the SRAM column
# ============================================================================

# Rows in the strip between the core's west edge and the SRAM column are
# removed, so that the strip holds wires only. Left in, the short rows
# beside each SRAM and the stubs that the back end's row cut leaves at each
# SRAM edge had rails that joined no strap, which the flow's power check
# found cut off.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set column_x  [tcl::mathfunc::min {*}[lmap sram $srams {lindex $sram 0}]]
set column_lo [tcl::mathfunc::min {*}[lmap sram $srams {lindex $sram 1}]]

set removed 0
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2

    # Rows beside an SRAM
    if {$x2 <= $column_x && $y2 > $column_lo} {
        odb::dbRow_destroy $row
        incr removed
        continue
    }

    # Rows along an SRAM's lower or upper edge lose their part in the strip
    set edge 0
    foreach sram $srams {
        lassign $sram mx1 my1 mx2 my2
        if {$x1 < $mx1 && $x2 > $mx1 && ($y2 == $my1 || $y1 == $my2)} {
            set edge 1
        }
    }
    if {!$edge} {
        continue
    }
    set site       [$row getSite]
    set site_width [$site getWidth]
    set name       [$row getName]
    set orient     [$row getOrient]
    set direction  [$row getDirection]
    set origin_y   [lindex [$row getOrigin] 1]
    set east       [expr {$x1 + (($column_x - $x1 + $site_width - 1) / $site_width) * $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $east $origin_y $orient $direction \
        [expr {($x2 - $east) / $site_width}] $site_width
    incr trimmed
}
puts "pre_pdn: removed $removed rows and trimmed $trimmed rows west of the SRAM column"
