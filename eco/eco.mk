# Early slot release on the frozen routed database
FROZEN_BUILD := $(BUILD)
ECO_BUILD ?= $(FROZEN_BUILD)_eco
ECO_TARGETS = eco-synth eco-cones eco-route eco-report eco-equiv eco-scan

.PHONY: $(ECO_TARGETS)

$(ECO_TARGETS): override BUILD = $(ECO_BUILD)

# Synthesis of the patched RTL
# Only its new logic goes into the layout. Its content stamp covers the RTL and the patch, since
# the patched copy is made afresh.
ECO_SYNTH_INPUTS = $(RTL_FILES) eco/rtl.patch tools/synth.tcl tools/tools.mk $(SDC_FILES)

eco-synth:
	@mkdir -p $(BUILD)/synth
	$(call stage,synth,$(ECO_SYNTH_INPUTS),$(RTL_FILES),$(BUILD)/synth/$(DESIGN).v,\
		rm -rf $(BUILD)/rtl && cp -r rtl $(BUILD)/rtl && \
		( cd $(BUILD) && patch -s -p1 < $(CURDIR)/eco/rtl.patch ) && \
		$(SYNTH_RUN) $(BUILD)/synth $(FUNC_SDC) $$(ls $(BUILD)/rtl/*.v | sort))

# New and changed logic against the frozen routed netlist
# Repair restructured the frozen logic after synthesis, so its synthesized netlist does not name
# the routed nets reliably.
ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

eco-cones: eco-synth
	$(call stage,cones,$(BUILD)/synth.sha256 eco/cones.py $(FROZEN_BUILD)/final/$(DESIGN).v,,$(BUILD)/edits.tcl,\
		$(PYTHON_EXE) eco/cones.py $(ECO_LIBERTY) $(FROZEN_BUILD)/final/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v $(BUILD)/edits.tcl)
	@grep -h '^cones:' $(BUILD)/logs/cones.log | grep -v 'sinks changed'

# Edits, placement, routing of the changed nets and fill
ECO_ROUTE_INPUTS = $(BUILD)/cones.sha256 eco/eco.tcl $(FROZEN_BUILD)/route.odb $(FROZEN_BUILD)/scan_chains.txt \
	flow/settings/route.tcl flow/corners.tcl flow/lefs.tcl flow/parasitics.tcl flow/dont_use.tcl $(SDC_FILES) \
	tools/tools.mk $(PNR_SETTINGS)

eco-route: eco-cones
	$(call stage,route,$(ECO_ROUTE_INPUTS),,$(BUILD)/final/$(DESIGN).def,\
		FROZEN_DB=$(FROZEN_BUILD)/route.odb FROZEN_CHAINS=$(FROZEN_BUILD)/scan_chains.txt EDITS=$(BUILD)/edits.tcl \
		SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) $(PNR_RUN) eco/eco.tcl)
	@grep -h '^eco:\|violations' $(BUILD)/logs/route.log | tail -12

# Timing in both modes on the extracted wires
eco-report: eco-route
	$(call report_stage,route,route,$(BUILD)/final/$(DESIGN).def)

# Equivalence of the routed netlist with the patched RTL
# The scan outputs are taken off both sides. scan_en and test_mode are held low, since the layout
# ties the test enable of the clock gates that synthesis inferred to either of them.
ECO_EQUIV_DIR = $(BUILD)/equiv

eco-equiv: eco-route
	@test -n "$(EQUIV_REF)" -a -n "$(EQUIV_JOB)" -a -n "$(EQUIV_RUN)" || \
		{ echo "eco-equiv: EQUIV_REF, EQUIV_JOB and EQUIV_RUN are not set"; exit 1; }
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/inputs
	@awk '/^module / { in_ports = 1 } in_ports && /scan_out\);/ { sub(/,[ \t]*$$/, ");", previous); print previous; previous = ""; in_ports = 0; next } \
		{ if (NR > 1) print previous; previous = $$0 } END { print previous }' $(BUILD)/final/$(DESIGN).v | \
		sed -E 's/^ output (\[[0-9]+:[0-9]+\] )?scan_out;/ wire \1scan_out;/' > $(ECO_EQUIV_DIR)/inputs/netlist.v
	$(EQUIV_REF) -o $(ECO_EQUIV_DIR)/inputs/reference.v $$(ls $(BUILD)/rtl/*.v | sort) > $(ECO_EQUIV_DIR)/reference.log 2>&1
	cp -r $(BUILD)/synth/stages $(ECO_EQUIV_DIR)/inputs/stages
	sed -e 's|@INPUTS@|inputs|g' -e 's|@TOP@|$(DESIGN)|g' -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' $(EQUIV_JOB) > $(ECO_EQUIV_DIR)/job.yaml
	cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

# Scan shift through every chain, with the chain table that the ECO extended
eco-scan: eco-route
	$(MAKE) --no-print-directory sim-scan GATE_NETLIST=$(BUILD)/final/$(DESIGN).v GATE_CHAINS=$(BUILD)/scan_chains.txt
