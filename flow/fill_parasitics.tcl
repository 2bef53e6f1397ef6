# Parasitics of a filled layout at the slow, typical and fast corners
# DEF and SPEF (the file name without its corner) come from the environment. FILL=0 leaves the fill out.
source flow/lefs.tcl
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_def $::env(DEF)
set block [ord::get_db_block]

# Fill as grounded metal
# Extraction reads no fill shapes, so each one becomes a stripe of a grounded net of its own.
# Grounded fill couples more than floating fill does, so the figures err on the safe side.
set fills [$block getFills]
if {![info exists ::env(FILL)] || $::env(FILL)} {
    set ground [odb::dbNet_create $block FILL_GROUND]
    $ground setSpecial
    $ground setSigType GROUND
    set stripes [odb::dbSWire_create $ground ROUTED]
    foreach fill $fills {
        set rect [$fill getRect]
        odb::dbSBox_create $stripes [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    }
    puts "fill_parasitics: [llength $fills] fill shapes as grounded metal"
} else {
    puts "fill_parasitics: [llength $fills] fill shapes left out"
}

source flow/parasitics.tcl
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $::env(SPEF)
write_spef $spef.spef
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
    scale_spef $spef.spef $spef.$corner.spef $factor
}
puts "fill_parasitics: $spef.slow.spef, $spef.typ.spef, $spef.fast.spef"
