# pyroxene_l2c build
DESIGN = pyroxene_l2c
BUILD ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))

FLOW_SDC = constraints/flow.sdc
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
SDC_FILES = $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC) constraints/ports.sdc

OPENROAD = openroad
PICTURE_WIDTH ?= 1200
PYTHON_EXE ?= python3

.DEFAULT_GOAL := place

include tools/tools.mk tools/equiv.mk
-include tb/sim.mk tb/gate.mk model/murphi/model.mk

.PHONY: synth floorplan place cts route gds report report-cts report-route early check-floorplan check-layout \
	check-route signoff signoff-timing ci layout-picture views check-views-selfcheck check-antenna check-antenna-selfcheck clean

# Content stamps
# A stage runs again only when the sha256 of its inputs and settings differs from the one kept beside
# its output. $(1) stage, $(2) input files, $(3) settings, $(4) output, $(5) command.
define stage
	@mkdir -p $(BUILD)/logs
	@sum=$$( { cat $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(BUILD)/$(1).sha256 ] && [ -f $(4) ] && [ "$$sum" = "$$(cat $(BUILD)/$(1).sha256)" ]; then \
		echo "$(1): inputs unchanged, keeping $(4)"; \
	else \
		rm -f $(BUILD)/$(1).sha256; \
		echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
		( $(5) ) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }; \
		echo $$sum > $(BUILD)/$(1).sha256; \
	fi
endef

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES)

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	@mkdir -p $(BUILD)/synth
	$(call stage,synth,$(SYNTH_INPUTS),$(RTL_FILES),$(BUILD)/synth/$(DESIGN).v,\
		$(SYNTH_RUN) $(BUILD)/synth $(FUNC_SDC) $(RTL_FILES) && \
		cells=$$(grep -cE '^ +sg13g2_' $(BUILD)/synth/$(DESIGN).v) && \
		buffers=$$(grep -cE '^ +sg13g2_buf_' $(BUILD)/synth/$(DESIGN).v) && \
		macros=$$(grep -cE '^ +RM_IHPSG13_' $(BUILD)/synth/$(DESIGN).v) && \
		printf 'cells %s\nbuffers %s\ncells_without_buffers %s\nmacros %s\n' \
			$$cells $$buffers $$((cells - buffers)) $$macros > $(BUILD)/synth/cell_count.txt)
	@cat $(BUILD)/synth/cell_count.txt

# Floorplan, pins, macros, scan flops and power grid
FLOORPLAN_INPUTS = $(BUILD)/synth.sha256 flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl \
	flow/libraries.tcl flow/lefs.tcl flow/parasitics.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl $(SDC_FILES) tools/tools.mk \
	$(PNR_SETTINGS)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),,$(BUILD)/floorplan.odb,\
		NETLIST=$(BUILD)/synth/$(DESIGN).v SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) $(PNR_RUN) flow/floorplan.tcl)
	@grep -h '^floorplan:\|^macros:' $(BUILD)/logs/floorplan.log || true

# Placement with scan chains and repair
PLACE_INPUTS = $(BUILD)/floorplan.sha256 flow/place.tcl flow/scan.tcl flow/reset_tree.tcl flow/dont_use.tcl flow/libraries.tcl flow/lefs.tcl \
	flow/parasitics.tcl flow/settings/place.tcl $(SDC_FILES) tools/tools.mk $(PNR_SETTINGS)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),,$(BUILD)/placed.odb,\
		SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) $(PNR_RUN) flow/place.tcl)
	@$(MAKE) --no-print-directory report

# Clock trees, the SRAM branch, and setup and hold repair at both corners
CTS_INPUTS = $(BUILD)/place.sha256 flow/cts.tcl flow/corners.tcl flow/lefs.tcl flow/parasitics.tcl flow/dont_use.tcl \
	flow/settings/cts.tcl $(SDC_FILES) tools/tools.mk $(PNR_SETTINGS)

cts: place
	$(call stage,cts,$(CTS_INPUTS),,$(BUILD)/cts.odb,\
		SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) $(PNR_RUN) flow/cts.tcl)
	@grep -h '^cts:' $(BUILD)/logs/cts.log
	@$(MAKE) --no-print-directory report-cts

# Global route, antennas, detailed route and fill
ROUTE_INPUTS = $(BUILD)/cts.sha256 flow/route.tcl flow/corners.tcl flow/lefs.tcl flow/parasitics.tcl flow/dont_use.tcl \
	flow/settings/route.tcl $(SDC_FILES) tools/tools.mk $(PNR_SETTINGS)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),,$(BUILD)/final/$(DESIGN).def,\
		SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) $(PNR_RUN) flow/route.tcl)
	@grep -h '^route:\|violations' $(BUILD)/logs/route.log | tail -5
	@$(MAKE) --no-print-directory report-route

# GDS merged by KLayout from the final DEF and the cells' layouts
gds: route
	$(call stage,gds,$(BUILD)/route.sha256 flow/gds.py,,$(BUILD)/final/$(DESIGN).gds,\
		$(PYTHON_EXE) flow/gds.py $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds)
	@tail -1 $(BUILD)/logs/gds.log

# Timing in both modes and a picture of a stage's layout
# $(1) stage, $(2) its database name, $(3) its DEF
REPORT_INPUTS = flow/report.tcl flow/picture.tcl flow/libraries.tcl flow/corners.tcl flow/lefs.tcl flow/parasitics.tcl $(SDC_FILES)

define report_stage
	$(call stage,report_$(2),$(BUILD)/$(1).sha256 $(REPORT_INPUTS),$(PICTURE_WIDTH) $(3),$(BUILD)/reports/$(2)_func.rpt,\
		mkdir -p $(BUILD)/reports && \
		STAGE=$(2) SDC=$(FUNC_SDC) OUT_DIR=$(BUILD) REPORT=$(BUILD)/reports/$(2)_func.rpt $(PNR_RUN) flow/report.tcl && \
		STAGE=$(2) SDC=$(SHIFT_SDC) OUT_DIR=$(BUILD) REPORT=$(BUILD)/reports/$(2)_shift.rpt $(PNR_RUN) flow/report.tcl && \
		DEF=$(3) IMAGE=$(BUILD)/reports/$(2).png WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
			$(OPENROAD) -exit flow/picture.tcl)
	@cat $(BUILD)/reports/$(2)_func.rpt $(BUILD)/reports/$(2)_shift.rpt
endef

report:
	$(call report_stage,place,placed,$(BUILD)/placed.def)

report-cts:
	$(call report_stage,cts,cts,$(BUILD)/cts.def)

report-route:
	$(call report_stage,route,route,$(BUILD)/final/$(DESIGN).def)

# Small picture of the routed layout for runs/, drawn large enough to show the cells and then reduced
layout-picture: route
	DEF=$(BUILD)/final/$(DESIGN).def IMAGE=$(BUILD)/reports/layout.png WIDTH=1200 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/picture.tcl > $(BUILD)/logs/layout_picture.log 2>&1
	convert $(BUILD)/reports/layout.png -resize 900x -colors 64 runs/layout.png

# Constraints and taps on the placed layout
early: place
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/placed.def

# Own checks
# Floorplan and scan targets on the placed layout, and on the routed one with clock skew, insertion
# delay and TopMetal2 spacing.
check-floorplan: place
	@DEF=$(BUILD)/placed.def SDC=$(FLOW_SDC) $(OPENROAD) -exit checks/floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1; \
		status=$$?; grep -h '^FAIL\|check:' $(BUILD)/logs/check_floorplan.log; exit $$status

check-layout: gds
	@status=0; \
	DEF=$(BUILD)/final/$(DESIGN).def SDC=$(FLOW_SDC) $(OPENROAD) -exit checks/floorplan.tcl \
		> $(BUILD)/logs/check_floorplan_final.log 2>&1 || status=1; \
	grep -h '^FAIL\|check:' $(BUILD)/logs/check_floorplan_final.log; \
	for corner in slow fast; do \
		DEF=$(BUILD)/final/$(DESIGN).def SDC=$(FUNC_SDC) CORNER=$$corner $(OPENROAD) -exit checks/clock_tree.tcl \
			> $(BUILD)/logs/check_clock_tree_$$corner.log 2>&1 || status=1; \
		grep -h '^FAIL\|^PASS\|check:' $(BUILD)/logs/check_clock_tree_$$corner.log; \
	done; \
	$(PYTHON_EXE) checks/topmetal2.py $(BUILD)/final/$(DESIGN).gds || status=1; \
	exit $$status

# Antenna ratios of the GDS with the stricter copy of the kit's deck (about 25 minutes)
check-antenna: gds
	@$(PYTHON_EXE) checks/antenna.py $(BUILD)/final/$(DESIGN).gds $(DESIGN) $(BUILD)/antenna

# A Metal1 plate on an inverter input must fail the antenna check.
check-antenna-selfcheck:
	@$(PYTHON_EXE) checks/antenna.py --selfcheck $(BUILD)/antenna_selfcheck

# Hand-off views
# Each corner's timing model and SPEF and each mode's SDC come from a session of their own, then the
# LEF abstract and the netlists. The GDS is copied beside them.
VIEWS_INPUTS = $(BUILD)/route.sha256 flow/views.tcl flow/lefs.tcl flow/parasitics.tcl $(SDC_FILES) tools/tools.mk $(PNR_SETTINGS)

views: gds
	$(call stage,views,$(VIEWS_INPUTS),,$(BUILD)/views/$(DESIGN).lef,\
		rm -rf $(BUILD)/views && \
		for corner in slow fast; do VIEW=timing CORNER=$$corner SDC=$(FUNC_SDC) OUT_DIR=$(BUILD) $(PNR_RUN) flow/views.tcl || exit 1; done && \
		for sdc in $(FUNC_SDC) $(SHIFT_SDC); do VIEW=constraints SDC=$$sdc OUT_DIR=$(BUILD) $(PNR_RUN) flow/views.tcl || exit 1; done && \
		VIEW=layout OUT_DIR=$(BUILD) $(PNR_RUN) flow/views.tcl && \
		cp $(BUILD)/final/$(DESIGN).gds $(BUILD)/views/)
	@$(PYTHON_EXE) checks/views.py $(BUILD)/views $(BUILD)/final/$(DESIGN).def

# The slow model given as the fast one must fail the views check.
check-views-selfcheck: views
	@if $(PYTHON_EXE) checks/views.py $(BUILD)/views $(BUILD)/final/$(DESIGN).def \
		$(BUILD)/views/$(DESIGN)_slow.lib $(BUILD)/views/$(DESIGN)_slow.lib > $(BUILD)/logs/check_views_selfcheck.log 2>&1; then \
		echo "FAIL the slow model given as the fast one went unnoticed, log $(BUILD)/logs/check_views_selfcheck.log"; exit 1; \
	elif grep -q '^FAIL fast clock-to-output' $(BUILD)/logs/check_views_selfcheck.log; then \
		echo "PASS the slow model given as the fast one is caught"; \
	else \
		echo "FAIL the views check failed on something else, log $(BUILD)/logs/check_views_selfcheck.log"; exit 1; \
	fi

# Sign-off
# The whole run takes long: its log goes to a file, and only the verdict is printed.
SIGNOFF_OUT = build/signoff

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run's figures.
SIGNOFF_FLAGS ?=

signoff: gds
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN) > $(SIGNOFF_OUT)/$(DESIGN).log 2>&1; \
		status=$$?; tail -3 $(SIGNOFF_OUT)/$(DESIGN).log; exit $$status

signoff-timing: gds
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/$(DESIGN).toml -j 8 --only slack,electrical,clocks,sdc,constrained,exceptions \
		--out $(SIGNOFF_OUT)/$(DESIGN).timing > $(SIGNOFF_OUT)/$(DESIGN).timing.log 2>&1; \
		status=$$?; tail -3 $(SIGNOFF_OUT)/$(DESIGN).timing.log; exit $$status

# Placement, macros, supplies, routing and slack of the routed layout, judged by sign-off
check-route: route
	$(SIGNOFF) run signoff/$(DESIGN).toml -j 8 --only placement,macros,grid,routing,slack --out $(SIGNOFF_OUT)/$(DESIGN).route

# Continuous integration
# The bench on both revisions and on the ECO revision, synthesis with its cell count, the flow
# through detailed routing, the early sign-off, the floorplan check, sign-off's placement, routing
# and slack on the routed layout, and the scan and reset runs of the routed netlist with their
# self-checks.
ci:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench
	$(MAKE) --no-print-directory sim sim-original sim-eco sim-eco-all
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-route
	$(MAKE) --no-print-directory sim-scan sim-reset-x sim-scan-selfcheck sim-reset-x-selfcheck

clean:
	rm -rf $(BUILD)
