# Pin shapes taken from a list that flow/pin_list.tcl wrote, in place of pin placement
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pin_list [open $kept_pins]
set kept 0
while {[gets $pin_list line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: $name of $kept_pins is not a port of the design" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    incr kept
}
close $pin_list
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        error "pins: [$bterm getName] has no shape in $kept_pins"
    }
}
puts "pins: $kept pin shapes kept from $kept_pins"
