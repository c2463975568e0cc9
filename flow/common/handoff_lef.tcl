# ============================================================================
# handoff_lef.tcl
# Pins of an abstract as the tool reads them
# ============================================================================

set cell     $::env(HANDOFF_CELL)
set out_file $::env(HANDOFF_OUT)

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}

set db     [ord::get_db]
set master [$db findMaster $cell]
if {$master eq "NULL"} {
    error "handoff_lef: no macro $cell in $::env(HANDOFF_LEFS)"
}
set dbu [[$db getTech] getDbUnitsPerMicron]

# One line for the outline, then one for every shape of every pin
set handle [open $out_file.new w]
puts $handle [join [list size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]] \t]
set shapes 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set pins [$mterm getMPins]
    if {![llength $pins]} {
        puts $handle [join [list pin $name [$mterm getIoType] [$mterm getSigType] none 0 0 0 0] \t]
        continue
    }
    foreach mpin $pins {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            set layer_name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
            puts $handle [join [list pin $name [$mterm getIoType] [$mterm getSigType] $layer_name \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \t]
            incr shapes
        }
    }
}
close $handle
file rename -force $out_file.new $out_file
puts "handoff_lef: [llength [$master getMTerms]] pins and $shapes shapes of $cell in $out_file"
