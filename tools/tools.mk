# Tools and their options

# Synthesis
SYNTH = gatesyn
SYNTH_RUN = TMPDIR=/tmp $(SYNTH) tools/synth.tcl

# Placement and routing
PNR = laypnr
PNR_RUN = $(PNR) -threads 8 -exit

# Simulation
SIM = poppy

# Equivalence
EQUIV = eqcheck

# Sign-off
SIGNOFF = signoff
