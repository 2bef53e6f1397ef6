# Early slot release on the frozen routed database
# The frozen revision is built in FROZEN_BUILD by its own stages, and the ECO revision is written
# into ECO_BUILD from its routed database.
ifndef FROZEN_BUILD
FROZEN_BUILD := $(BUILD)
endif
ECO_BUILD ?= $(FROZEN_BUILD)_eco
ECO_TARGETS = eco eco-synth eco-cones eco-place eco-route eco-gds eco-report eco-clocks eco-equiv eco-equiv-selfcheck eco-scan \
	eco-fill check-fill-timing-eco

.PHONY: $(ECO_TARGETS) eco-frozen

$(ECO_TARGETS): override BUILD = $(ECO_BUILD)

eco: eco-gds eco-report eco-clocks

# Fill after the ECO route, and its timing, as for the frozen revision
eco-fill: eco-gds
	$(fill_stage)

check-fill-timing-eco: eco-fill
	$(fill_timing)

# Frozen routed database and DEF, as make builds them
eco-frozen:
	@$(MAKE) --no-print-directory gds BUILD=$(FROZEN_BUILD)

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

eco-cones: eco-frozen eco-synth
	$(call stage,cones,$(BUILD)/synth.sha256 eco/cones.py $(FROZEN_BUILD)/route.sha256,,$(BUILD)/edits.tcl,\
		$(PYTHON_EXE) eco/cones.py $(ECO_LIBERTY) $(FROZEN_BUILD)/final/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v $(BUILD)/edits.tcl)
	@grep -h '^cones:' $(BUILD)/logs/cones.log | grep -v 'sinks changed'

# Edits, placement and repair of the new logic
# placed.def is the layout before routing, which the early sign-off also reads. The new cells are
# placed clear of the frozen clock wires, which the router will hold. Frozen nets that carry at least
# 220 fF of wire at the slow corner, within about a quarter of the 300 fF load limit, are held too,
# and are listed from the frozen layout's extraction.
ECO_HELD_WIRE_PF = 0.22
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO_PLACE_INPUTS = $(BUILD)/cones.sha256 eco/eco.tcl eco/frozen_spef.awk eco/clock_shapes.py $(FROZEN_BUILD)/route.sha256 \
	flow/settings/route.tcl flow/corners.tcl flow/lefs.tcl flow/parasitics.tcl flow/dont_use.tcl $(SDC_FILES) \
	tools/tools.mk $(PNR_SETTINGS)

eco-place: eco-cones
	$(call stage,place,$(ECO_PLACE_INPUTS),$(ECO_HELD_WIRE_PF),$(BUILD)/placed.odb,\
		mkdir -p $(BUILD)/reports && \
		awk -v limit=$(ECO_HELD_WIRE_PF) '/^\*NAME_MAP/ { in_map = 1; next } in_map && /^\*[A-Z]/ { in_map = 0 } \
			in_map { name[$$1] = $$2 } /^\*D_NET/ && $$3 >= limit { print name[$$2] }' \
			$(FROZEN_BUILD)/route.slow.spef > $(BUILD)/reports/loaded_nets.txt && \
		$(PYTHON_EXE) eco/clock_shapes.py $(FROZEN_BUILD)/final/$(DESIGN).def $(TECH_LEF) $(BUILD)/reports/clock_shapes.txt \
			$(BUILD)/reports/loaded_nets.txt && \
		FROZEN_DB=$(FROZEN_BUILD)/route.odb FROZEN_SPEF=$(FROZEN_BUILD)/route FROZEN_CHAINS=$(FROZEN_BUILD)/scan_chains.txt EDITS=$(BUILD)/edits.tcl \
		CLOCK_SHAPES=$(BUILD)/reports/clock_shapes.txt SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) $(PNR_RUN) eco/eco.tcl)
	@grep -h '^eco:' $(BUILD)/logs/place.log | tail -12

# Route of the changed nets, with every clock wire and the loaded frozen nets held, and fill
# Changed nets beside a frozen net that the route put over its load limit are routed again off its
# neighbouring tracks.
ECO_ROUTE_INPUTS = $(BUILD)/place.sha256 eco/eco_route.tcl eco/coupled_nets.py eco/clock_shapes.py flow/settings/route.tcl \
	flow/corners.tcl flow/lefs.tcl flow/parasitics.tcl flow/dont_use.tcl $(SDC_FILES) tools/tools.mk $(PNR_SETTINGS)

eco-route: eco-place
	$(call stage,route,$(ECO_ROUTE_INPUTS),,$(BUILD)/final/$(DESIGN).def,\
		SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) PYTHON=$(PYTHON_EXE) TECH_LEF=$(TECH_LEF) $(PNR_RUN) eco/eco_route.tcl && \
		{ test ! -s $(BUILD)/reports/route_drc.rpt || { echo "router DRC violations in $(BUILD)/reports/route_drc.rpt"; exit 1; }; })
	@grep -h '^eco_route:\|violations' $(BUILD)/logs/route.log | tail -6

# GDS merged by KLayout, as for the frozen revision
eco-gds: eco-route
	$(call stage,gds,$(BUILD)/route.sha256 flow/def_paths.py flow/gds.py,,$(BUILD)/final/$(DESIGN).gds,\
		$(PYTHON_EXE) flow/def_paths.py $(BUILD)/final/$(DESIGN).def && \
		$(PYTHON_EXE) flow/gds.py $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds)
	@tail -1 $(BUILD)/logs/gds.log

# Timing in both modes on the extracted wires
eco-report: eco-route
	$(call report_stage,route,route,$(BUILD)/final/$(DESIGN).def)

# Clock wires of the ECO layout against the frozen one
eco-clocks: eco-gds
	@$(PYTHON_EXE) eco/clock_wires.py $(FROZEN_BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).def \
		> $(BUILD)/reports/clock_wires.txt; status=$$?; grep -v '^  ' $(BUILD)/reports/clock_wires.txt; exit $$status

# Equivalence of the routed netlist with the patched RTL
# The scan outputs are taken off both sides. scan_en and test_mode are held low, since the layout
# ties the test enable of the clock gates that synthesis inferred to either of them. Only a proof of
# equality passes; an undecided proof exits 2 and fails.
ECO_EQUIV_DIR = $(BUILD)/equiv
ECO_EQUIV_NETLIST = $(BUILD)/final/$(DESIGN).v

# $(1) folder, $(2) netlist
define eco_equiv
	@test -n "$(EQUIV_REF)" -a -n "$(EQUIV_JOB)" -a -n "$(EQUIV_RUN)" || \
		{ echo "$@: EQUIV_REF, EQUIV_JOB and EQUIV_RUN are not set"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/inputs
	@awk '/^module / { in_ports = 1 } in_ports && /scan_out\);/ { sub(/,[ \t]*$$/, ");", previous); print previous; previous = ""; in_ports = 0; next } \
		{ if (NR > 1) print previous; previous = $$0 } END { print previous }' $(2) | \
		sed -E 's/^ output (\[[0-9]+:[0-9]+\] )?scan_out;/ wire \1scan_out;/' > $(1)/inputs/netlist.v
	@grep -q '^ wire \(\[[0-9]*:[0-9]*\] \)\?scan_out;' $(1)/inputs/netlist.v || { echo "$@: no scan_out output in $(2)"; exit 1; }
	$(EQUIV_REF) -o $(1)/inputs/reference.v $$(ls $(BUILD)/rtl/*.v | sort) > $(1)/reference.log 2>&1
	cp -r $(BUILD)/synth/stages $(1)/inputs/stages
	sed -e 's|@INPUTS@|inputs|g' -e 's|@TOP@|$(DESIGN)|g' -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' $(EQUIV_JOB) > $(1)/job.yaml
endef

eco-equiv: eco-route
	$(call eco_equiv,$(ECO_EQUIV_DIR),$(ECO_EQUIV_NETLIST))
	@start=$$(date +%s); cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1; status=$$?; \
		tail -5 equiv.log; echo "eco-equiv: exit $$status after $$(( $$(date +%s) - start )) s, log $(ECO_EQUIV_DIR)/equiv.log"; \
		exit $$status

# A planted fault must be refuted
# The copy of the netlist gets u_regs.esr_en_q's reset pin tied high, so that the control bit
# powers up at either value instead of resetting to off. The proof must report the netlists
# unequal (exit 1); equal, undecided (exit 2) or a refused input fails.
ECO_SELFCHECK_DIR = $(BUILD)/equiv_selfcheck
EQUIV_UNEQUAL ?= 1

eco-equiv-selfcheck: eco-route
	@mkdir -p $(ECO_SELFCHECK_DIR)
	@$(PYTHON_EXE) eco/plant_fault.py $(ECO_EQUIV_NETLIST) $(ECO_SELFCHECK_DIR)/faulty.v
	$(call eco_equiv,$(ECO_SELFCHECK_DIR)/run,$(ECO_SELFCHECK_DIR)/faulty.v)
	@start=$$(date +%s); cd $$(realpath $(ECO_SELFCHECK_DIR)/run) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1; status=$$?; \
		echo "eco-equiv-selfcheck: exit $$status after $$(( $$(date +%s) - start )) s, log $(ECO_SELFCHECK_DIR)/run/equiv.log"; \
		if [ $$status -eq $(EQUIV_UNEQUAL) ]; then \
			echo "PASS the planted fault is refuted"; \
		else \
			echo "FAIL the planted fault is not refuted (exit $$status)"; exit 1; \
		fi

# Scan shift through every chain, with the chain table that the ECO extended
eco-scan: eco-route
	$(MAKE) --no-print-directory sim-scan GATE_NETLIST=$(BUILD)/final/$(DESIGN).v GATE_CHAINS=$(BUILD)/scan_chains.txt \
		GATE_DIR=$(BUILD)/gate
