# Layout picture from a DEF
source flow/lefs.tcl
read_def $::env(DEF)

# Fill cells and signal wires are left out of the picture, and rails and SRAM straps hidden, so the
# cells, macros and pins show.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
save_image -width $::env(WIDTH) -display_option {Layers/Metal1 false} -display_option {Layers/Metal5 false} $::env(IMAGE)
