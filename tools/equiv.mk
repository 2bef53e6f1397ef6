# Equivalence of a routed netlist with its RTL
# The reference leaves out the scan outputs, which the RTL ties low and the layout drives.
EQUIV_LIBS = $(foreach lib,sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach size,64x64 256x64 512x64 512x16,sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib), \
	--lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/$(lib))
EQUIV_REF = TMPDIR=/tmp $(SYNTH) ref --top $(DESIGN) $(EQUIV_LIBS) --remove-port scan_out
EQUIV_JOB = tools/equiv_job.yaml
EQUIV_RUN = $(EQUIV) --config

# Exit code of a proof that found the netlists different; 0 is equal and 2 undecided
EQUIV_UNEQUAL = 1
