# ============================================================================
# pre_pdn.tcl
# Wiring strip west of the SRAM column
# ============================================================================

# No row reaches into the strip between the core's west edge and the SRAM
# column, from the row under the lowest SRAM up. Rows there, whether
# beside an SRAM, in a pin channel or left as stubs by the back end's cut
# at an SRAM edge, had rails that joined no strap, which the flow's power
# check found cut off.
set block [ord::get_db_block]
set column_x  {}
set column_lo {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend column_x  [$box xMin]
        lappend column_lo [$box yMin]
    }
}
set column_x  [tcl::mathfunc::min {*}$column_x]
set column_lo [tcl::mathfunc::min {*}$column_lo]

set removed 0
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$y2 < $column_lo || $x1 >= $column_x} {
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
    if {$x2 <= $east} {
        incr removed
        continue
    }
    odb::dbRow_create $block $name $site $east $origin_y $orient $direction \
        [expr {($x2 - $east) / $site_width}] $site_width
    incr trimmed
}
puts "pre_pdn: removed $removed rows and trimmed $trimmed rows west of the SRAM column"
