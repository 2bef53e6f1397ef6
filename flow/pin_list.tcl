# Signal pin shapes of a routed DEF, one line per shape: port, layer and box in database units
# Runs in openroad: DEF and OUT from the environment.
source flow/lefs.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out "# Signal pins of [file tail $::env(DEF)] ([$block getDbUnitsPerMicron] units per um),"
puts $out "# written by flow/pin_list.tcl from the layout whose hash runs/release_1_0.sha256 lists"
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [format "%s %s %d %d %d %d" [$bterm getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr count
        }
    }
}
close $out
puts "pin_list: $count shapes written to $::env(OUT)"
