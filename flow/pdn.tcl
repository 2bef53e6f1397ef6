# Power grid
source flow/settings/pdn.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset -spacing $pair_spacing
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset -spacing $pair_spacing \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs' supply pins run north-south on Metal4, so Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_*} -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Block pins at both ends of each TopMetal2 strap
# The chip grid feeds every strap from the west and the east edge, so only those ends become pins.
set die [$block getDieArea]
set pin_reach [expr {round($pin_length * $dbu)}]
set top2 [[$block getTech] findLayer TopMetal2]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $top2} continue
            if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
            foreach {x0 x1} [list [$box xMin] [expr {[$box xMin] + $pin_reach}] [expr {[$box xMax] - $pin_reach}] [$box xMax]] {
                set pin [odb::dbBPin_create $bterm]
                $pin setPlacementStatus FIRM
                odb::dbBox_create $pin $top2 $x0 [$box yMin] $x1 [$box yMax]
            }
        }
    }
    puts "pdn: $name has [llength [$bterm getBPins]] pins on TopMetal2"
}
