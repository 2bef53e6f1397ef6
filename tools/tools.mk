# Tools and their options

# Synthesis
SYNTH = gatesyn
SYNTH_RUN = TMPDIR=/tmp $(SYNTH) tools/synth.tcl

# Placement and routing
PNR = laypnr
PNR_SETTINGS = tools/laypnr.tcl
PNR_RUN = PNR_SETTINGS=$(PNR_SETTINGS) $(PNR) -threads 8 -exit

# Simulation
SIM = poppy

# Equivalence
EQUIV = eqcheck

# Sign-off
SIGNOFF = signoff
