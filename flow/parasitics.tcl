# Wire values for estimates before extraction
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Via resistance for extraction
# The platform's wire values also overwrite each via layer's resistance with their estimate in
# kilohms, which extraction then reads as ohms (0.002 for Via1's 20). Extraction gets the technology
# LEF's values back, which estimates do not read. Until run r07a the routed repair timed long nets
# with vias of almost no resistance, and read them about 0.5 ns better than extraction with the
# LEF's values did.
set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line - name]} {
        set layer $name
        set cut 0
    }
    if {[regexp {^\s+TYPE\s+CUT\s} $line]} { set cut 1 }
    if {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+(\S+)} $line - ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    if {[regexp {^END (\S+)} $line - name] && $name eq $layer} { set layer "" }
}
close $lef

# Capacitance by corner
# The slow corner's wires carry 12% more capacitance than the typical extraction and the fast
# corner's 12% less, as sign-off reads them (2,014, 1,798 and 1,582 pF of wire on layout r06).
# Timed on the typical extraction alone, r08 met setup by 0.02 ns where sign-off missed it by 0.44.
set corner_capacitance {slow 1.12 fast 0.88}

proc scale_spef {in out factor} {
    exec awk -v factor=$factor {
        /^\*D_NET/ { $3 = $3 * factor }
        /^\*CAP/ { in_cap = 1; print; next }
        /^\*(RES|CONN|END|D_NET)/ { in_cap = 0 }
        in_cap && NF >= 3 { $NF = $NF * factor }
        { print }
    } $in > $out
}

# Signals stay on Metal1 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
