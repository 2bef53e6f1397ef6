# pyroxene_l2c build
DESIGN = pyroxene_l2c

# Levels
# LEVEL=lp builds the low-power derivative from the RTL copy that make lp-rtl patches, with the
# settings in flow/settings/lp read after the shared ones. Without it the frozen revision is built.
LP_BUILD = build/pyroxene_l2c_lp
ifeq ($(LEVEL),lp)
BUILD = $(LP_BUILD)
RTL_FILES = $(sort $(wildcard $(LP_BUILD)/rtl/*.v))
LEVEL_SETTINGS = flow/settings/lp
SIGNOFF_NAME = pyroxene_l2c_lp
GATE_DIR = $(LP_BUILD)/gate
FROZEN_BUILD = build/$(DESIGN)
export LEVEL_SETTINGS
else ifneq ($(LEVEL),)
$(error LEVEL must be lp or empty, not $(LEVEL))
endif
BUILD ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
SIGNOFF_NAME ?= $(DESIGN)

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
include eco/eco.mk lp/lp.mk
include lp/sim.mk checks/timing_models.mk checks/density.mk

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
	flow/kept_pins.tcl flow/settings/pins.txt $(PNR_SETTINGS) $(if $(LEVEL_SETTINGS),$(wildcard $(LEVEL_SETTINGS)/floorplan.tcl))

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),,$(BUILD)/floorplan.odb,\
		NETLIST=$(BUILD)/synth/$(DESIGN).v SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) $(PNR_RUN) flow/floorplan.tcl)
	@grep -h '^floorplan:\|^macros:' $(BUILD)/logs/floorplan.log || true

# Placement with scan chains and repair
PLACE_INPUTS = $(BUILD)/floorplan.sha256 flow/place.tcl flow/scan.tcl flow/reset_tree.tcl flow/dont_use.tcl flow/libraries.tcl flow/lefs.tcl \
	flow/parasitics.tcl flow/settings/place.tcl $(SDC_FILES) tools/tools.mk $(PNR_SETTINGS) \
	$(if $(LEVEL_SETTINGS),$(LEVEL_SETTINGS)/place.tcl flow/spares.tcl flow/settings/spares.tcl flow/tag_channel.tcl)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),,$(BUILD)/placed.odb,\
		SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) $(PNR_RUN) flow/place.tcl)
	@$(MAKE) --no-print-directory report

# Clock trees, the SRAM branch, and setup and hold repair at both corners
CTS_INPUTS = $(BUILD)/place.sha256 flow/cts.tcl flow/corners.tcl flow/lefs.tcl flow/parasitics.tcl flow/dont_use.tcl \
	flow/settings/cts.tcl $(SDC_FILES) tools/tools.mk $(PNR_SETTINGS) $(if $(LEVEL_SETTINGS),$(LEVEL_SETTINGS)/cts.tcl)

cts: place
	$(call stage,cts,$(CTS_INPUTS),,$(BUILD)/cts.odb,\
		SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) $(PNR_RUN) flow/cts.tcl)
	@grep -h '^cts:' $(BUILD)/logs/cts.log
	@$(MAKE) --no-print-directory report-cts

# Global route, antennas, detailed route and fill
ROUTE_INPUTS = $(BUILD)/cts.sha256 flow/route.tcl flow/corners.tcl flow/lefs.tcl flow/parasitics.tcl flow/dont_use.tcl \
	flow/settings/route.tcl $(SDC_FILES) tools/tools.mk $(PNR_SETTINGS) $(if $(LEVEL_SETTINGS),$(wildcard $(LEVEL_SETTINGS)/route.tcl))

route: cts
	$(call stage,route,$(ROUTE_INPUTS),,$(BUILD)/final/$(DESIGN).def,\
		SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) $(PNR_RUN) flow/route.tcl)
	@grep -h '^route:\|violations' $(BUILD)/logs/route.log | tail -5
	@$(MAKE) --no-print-directory report-route

# GDS merged by KLayout from the final DEF and the cells' layouts
gds: route
	$(call stage,gds,$(BUILD)/route.sha256 flow/def_paths.py flow/gds.py,,$(BUILD)/final/$(DESIGN).gds,\
		$(PYTHON_EXE) flow/def_paths.py $(BUILD)/final/$(DESIGN).def && \
		$(PYTHON_EXE) flow/gds.py $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds)
	@tail -1 $(BUILD)/logs/gds.log

# Metal fill after the last routing stage
# The spacing plan picks nets by query on the unfilled extraction and lays the fill on a copy, whose
# extraction is timed. Every net that the copy puts over a limit or a setup miss then keeps fill
# further away, and the fill is laid once more. The filled layout is extracted with its fill seen as
# grounded metal. Extraction and queries run in OpenROAD, whose extraction sign-off reads. The
# database is read back from the filled DEF.
FILL_INPUTS = flow/fill.py flow/fill_nets.tcl flow/fill_parasitics.tcl flow/fill_db.tcl flow/settings/fill.tcl \
	flow/lefs.tcl flow/parasitics.tcl checks/fill_timing.tcl checks/clock_tree.tcl $(SDC_FILES) tools/tools.mk \
	$(if $(LEVEL_SETTINGS),$(wildcard $(LEVEL_SETTINGS)/fill.tcl))
# Metal1 to Metal5 and Activ take rectangles from 5 x 5 um down to the least fill width, at the least
# space between fill shapes that the kit's deck checks, and the keep-outs of named nets hold on the
# layers above and below as well (run f02). TopMetal keeps the kit's shape.
FILL_OPTIONS = --dense 5x5,5x3,5x2,3x3,5x1,2x2,2x1,1x1 --adjacent
FILL_THREADS = 4
FILL_DIR = $(BUILD)/filled
comma := ,

# Keep-outs of one mode's nets, from the unfilled extraction and, given a filled one, from that too
fill_nets = DEF=$(BUILD)/final/$(DESIGN).def SPEF=$(FILL_DIR)/unfilled.slow.spef SDC=constraints/$(2).sdc \
	$(if $(3),FILLED_SPEF=$(3)) OUT=$(1)/keepouts_$(2).txt $(OPENROAD) -exit flow/fill_nets.tcl

fill_lay = $(PYTHON_EXE) flow/fill.py $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds \
	$(1)/keepouts_func.txt$(comma)$(1)/keepouts_shift.txt $(1)/$(DESIGN).def.tmp $(1)/$(DESIGN).gds.tmp \
	$(1)/fill.json $(FILL_OPTIONS) --threads $(FILL_THREADS) && \
	mv $(1)/$(DESIGN).def.tmp $(1)/$(DESIGN).def && \
	DEF=$(1)/$(DESIGN).def SPEF=$(1)/filled $(OPENROAD) -exit flow/fill_parasitics.tcl

define fill_stage
	$(call stage,fill,$(BUILD)/gds.sha256 $(FILL_INPUTS),$(FILL_OPTIONS),$(FILL_DIR)/$(DESIGN).gds,\
		rm -rf $(FILL_DIR) && mkdir -p $(FILL_DIR)/copy && \
		DEF=$(BUILD)/final/$(DESIGN).def FILL=0 SPEF=$(FILL_DIR)/unfilled $(OPENROAD) -exit flow/fill_parasitics.tcl && \
		$(call fill_nets,$(FILL_DIR)/copy,func) && $(call fill_nets,$(FILL_DIR)/copy,shift) && \
		$(call fill_lay,$(FILL_DIR)/copy) && \
		{ $(MAKE) --no-print-directory check-fill-timing-run BUILD=$(BUILD) FILL_DIR=$(FILL_DIR)/copy \
			> $(FILL_DIR)/copy/timing.log 2>&1; grep -h '^FAIL' $(FILL_DIR)/copy/timing.log; \
			echo "fill: the copy: $$(grep -h 'timing$(comma) limits' $(FILL_DIR)/copy/timing.log | tail -1)"; } && \
		$(call fill_nets,$(FILL_DIR),func,$(FILL_DIR)/copy/filled.slow.spef) && \
		$(call fill_nets,$(FILL_DIR),shift,$(FILL_DIR)/copy/filled.slow.spef) && \
		$(call fill_lay,$(FILL_DIR)) && \
		DEF=$(FILL_DIR)/$(DESIGN).def OUT=$(FILL_DIR)/$(DESIGN).odb $(PNR_RUN) flow/fill_db.tcl && \
		mv $(FILL_DIR)/copy/$(DESIGN).gds.tmp $(FILL_DIR)/copy/$(DESIGN).gds && \
		mv $(FILL_DIR)/$(DESIGN).gds.tmp $(FILL_DIR)/$(DESIGN).gds)
	@grep -h '^fill' $(BUILD)/logs/fill.log
endef

fill: gds
	$(fill_stage)

# Timing, electrical limits and the clock tree of the filled layout on its own extraction
# Sign-off's extraction leaves fill out, so this check stands in for timing with fill. Each mode and
# corner runs in a session of its own, side by side.
FILL_TIMING_DIR = $(FILL_DIR)/timing
FILL_SPEF ?= $(FILL_DIR)/filled

define fill_timing
	@test -f $(FILL_DIR)/$(DESIGN).def -a -f $(FILL_SPEF).slow.spef || { echo "$@: $(FILL_DIR) has no filled layout"; exit 1; }
	@rm -rf $(FILL_TIMING_DIR) && mkdir -p $(FILL_TIMING_DIR)
	@for mode in func shift; do for corner in slow typ fast; do \
		DEF=$(FILL_DIR)/$(DESIGN).def SDC=constraints/$$mode.sdc CORNER=$$corner SPEF=$(FILL_SPEF).$$corner.spef \
			REPORT=$(FILL_TIMING_DIR)/$${mode}_$$corner.rpt $(OPENROAD) -exit checks/fill_timing.tcl \
			> $(FILL_TIMING_DIR)/$${mode}_$$corner.log 2>&1 & \
	done; done; \
	for corner in slow fast; do \
		DEF=$(FILL_DIR)/$(DESIGN).def SDC=$(FUNC_SDC) CORNER=$$corner SPEF=$(FILL_SPEF).$$corner.spef \
			$(OPENROAD) -exit checks/clock_tree.tcl > $(FILL_TIMING_DIR)/clock_tree_$$corner.log 2>&1 & \
	done; wait
	@status=0; \
	for mode in func shift; do for corner in slow typ fast; do \
		report=$(FILL_TIMING_DIR)/$${mode}_$$corner.rpt; \
		if ! grep -q "^fill timing $$mode $$corner: 0 failures" $$report 2>/dev/null; then status=1; fi; \
		grep -h '^PASS setup\|^PASS hold\|^FAIL\|clock-pin' $$report 2>/dev/null || { echo "FAIL no report from $$mode $$corner, log $(FILL_TIMING_DIR)/$${mode}_$$corner.log"; status=1; }; \
	done; done; \
	for corner in slow fast; do \
		grep -h '^PASS\|^FAIL' $(FILL_TIMING_DIR)/clock_tree_$$corner.log | grep -i 'skew\|SRAM\|FAIL'; \
		grep -q '^clock tree check: 0 failures' $(FILL_TIMING_DIR)/clock_tree_$$corner.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS timing, limits and clock tree with fill"; else echo "FAIL timing, limits or clock tree with fill"; fi; \
	exit $$status
endef

check-fill-timing: fill
	$(fill_timing)

# The SRAMs' clock lead over the flops of core_clk by group, on the filled extraction, at the slow and
# the fast corner. The plan bounds it to 0.2 to 0.8 ns at both.
define sram_lead
	@test -f $(FILL_DIR)/$(DESIGN).def -a -f $(FILL_DIR)/filled.fast.spef || { echo "$@: $(FILL_DIR) has no filled layout"; exit 1; }
	@status=0; \
	for corner in slow fast; do \
		log=$(FILL_DIR)/sram_lead_$$corner.log; \
		DEF=$(FILL_DIR)/$(DESIGN).def SDC=$(FUNC_SDC) CORNER=$$corner SPEF=$(FILL_DIR)/filled.$$corner.spef \
			$(OPENROAD) -exit checks/sram_lead.tcl > $$log 2>&1 || status=1; \
		grep -h '^PASS\|^FAIL' $$log; \
		grep -q "^sram lead check $$corner: 0 failures" $$log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS SRAM lead at both corners"; else echo "FAIL SRAM lead at both corners"; fi; \
	exit $$status
endef

.PHONY: check-sram-lead check-sram-lead-eco

check-sram-lead: fill
	$(sram_lead)

check-sram-lead-eco: override BUILD = $(ECO_BUILD)
check-sram-lead-eco: eco-fill
	$(sram_lead)

# The filled layout's slow extraction with every capacitance doubled must fail the check.
check-fill-timing-selfcheck: fill
	@mkdir -p $(FILL_DIR)/selfcheck
	@for corner in slow typ fast; do \
		awk '/^\*C_UNIT/ { $$2 = $$2 * 2 } { print }' $(FILL_DIR)/filled.$$corner.spef > $(FILL_DIR)/selfcheck/doubled.$$corner.spef; \
	done
	@log=$(FILL_DIR)/selfcheck/check.log; \
	if $(MAKE) --no-print-directory check-fill-timing-run FILL_SPEF=$(FILL_DIR)/selfcheck/doubled \
		FILL_TIMING_DIR=$(FILL_DIR)/selfcheck/timing > $$log 2>&1; then \
		echo "FAIL doubled wire capacitance passed the timing check with fill, log $$log"; exit 1; \
	elif grep -q '^FAIL setup func slow' $$log; then \
		echo "PASS doubled wire capacitance fails setup: $$(grep -m1 '^FAIL setup func slow' $$log)"; \
	else \
		echo "FAIL the timing check with fill failed on something else, log $$log"; exit 1; \
	fi

# The fill's share of the power: the same activity on the unfilled and the filled extraction at the
# typical corner. Sign-off's power reads the layout without its fill. A report that cannot be read fails.
FILL_POWER_DIR = $(FILL_DIR)/power
FILL_POWER_SPEF ?= $(FILL_DIR)

define fill_power
	@rm -rf $(FILL_POWER_DIR) && mkdir -p $(FILL_POWER_DIR)
	@for spef in unfilled filled; do \
		DEF=$(FILL_DIR)/$(DESIGN).def SPEF=$(FILL_POWER_SPEF)/$$spef.typ.spef REPORT=$(FILL_POWER_DIR)/$$spef.rpt \
			$(OPENROAD) -exit checks/fill_power.tcl > $(FILL_POWER_DIR)/$$spef.log 2>&1 & \
	done; wait
	@for spef in unfilled filled; do \
		grep -q '^Total ' $(FILL_POWER_DIR)/$$spef.rpt 2>/dev/null && ! grep -q '^FAIL' $(FILL_POWER_DIR)/$$spef.rpt || \
			{ echo "FAIL no power report from the $$spef extraction, log $(FILL_POWER_DIR)/$$spef.log"; exit 1; }; \
	done
	@awk '$$1 == "Total" { sw[FILENAME ~ /unfilled/] = $$5; all[FILENAME ~ /unfilled/] = $$9 } \
		END { printf "fill power: switching %.3f to %.3f mW (+%.2f%%), total %.3f to %.3f mW (+%.2f%%) at one activity\n", \
		sw[1], sw[0], 100 * (sw[0] / sw[1] - 1), all[1], all[0], 100 * (all[0] / all[1] - 1) }' \
		$(FILL_POWER_DIR)/unfilled.rpt $(FILL_POWER_DIR)/filled.rpt | tee $(FILL_POWER_DIR)/fill_power.txt
endef

report-fill-power: fill
	$(fill_power)

report-fill-power-run:
	$(fill_power)

# Extractions that are not there must leave no report and fail.
report-fill-power-selfcheck: fill
	@mkdir -p $(FILL_DIR)/selfcheck
	@log=$(FILL_DIR)/selfcheck/power.log; \
	if $(MAKE) --no-print-directory report-fill-power-run FILL_POWER_DIR=$(FILL_DIR)/selfcheck/power \
		FILL_POWER_SPEF=$(FILL_DIR)/selfcheck/missing > $$log 2>&1; then \
		echo "FAIL the power report passed without extractions, log $$log"; exit 1; \
	elif grep -q '^FAIL no power report from the unfilled extraction' $$log; then \
		echo "PASS missing extractions fail the power report: $$(grep -m1 '^FAIL' $$log)"; \
	else \
		echo "FAIL the power report failed on something else, log $$log"; exit 1; \
	fi

.PHONY: fill check-fill-timing check-fill-timing-run check-fill-timing-selfcheck check-fill-frozen-eco check-fill-frozen-lp report-fill-power \
	report-fill-power-run report-fill-power-selfcheck

# The ECO revision's and the derivative's filled layouts against their routed ones, by sign-off's
# frozen check alone; their own configurations compare them with the frozen revision.
define fill_frozen
	@mkdir -p $(SIGNOFF_OUT)
	@log=$(SIGNOFF_OUT)/$(1)_fill.log; \
	$(SIGNOFF) run signoff/fill/$(1).toml -j 4 --only frozen $(2) --out $(SIGNOFF_OUT)/$(1)_fill > $$log 2>&1; \
	grep -h '^PASS \|^FAIL \|^ERROR ' $$log; \
	grep -q '^PASS  *frozen' $$log || { echo "FAIL frozen check of the filled $(1), log $$log"; exit 1; }
endef

check-fill-frozen-eco:
	$(call fill_frozen,pyroxene_l2c_eco,-D eco=$(ECO_BUILD))

check-fill-frozen-lp:
	$(call fill_frozen,pyroxene_l2c_lp,)

check-fill-timing-run:
	$(fill_timing)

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
	$(SIGNOFF) run signoff/$(SIGNOFF_NAME).toml -j 4 --early $(BUILD)/placed.def

# The ECO revision's, on the layout that make eco placed before routing
.PHONY: early-eco

early-eco: eco-place
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml -j 4 $(SIGNOFF_ECO) --early $(ECO_BUILD)/placed.def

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
VIEWS_INPUTS = $(BUILD)/fill.sha256 flow/views.tcl flow/settings/views.tcl flow/model_correct.py flow/lefs.tcl flow/parasitics.tcl \
	$(SDC_FILES) tools/tools.mk $(PNR_SETTINGS)
VIEWS_FROM = DATABASE=$(FILL_DIR)/$(DESIGN).odb SPEF=$(FILL_DIR)/filled OUT_DIR=$(BUILD)

define write_views
	@test -f $(FILL_DIR)/$(DESIGN).odb -a -f $(FILL_DIR)/$(DESIGN).gds || \
		{ echo "$@: $(FILL_DIR)/$(DESIGN).odb or $(FILL_DIR)/$(DESIGN).gds is missing"; exit 1; }
	$(call stage,views,$(VIEWS_INPUTS),,$(BUILD)/views/$(DESIGN).lef,\
		rm -rf $(BUILD)/views && \
		for corner in slow fast; do \
			VIEW=timing CORNER=$$corner SDC=$(FUNC_SDC) $(VIEWS_FROM) $(PNR_RUN) flow/views.tcl || exit 1; \
			$(PYTHON_EXE) flow/model_correct.py $(BUILD)/views/$(DESIGN)_$$corner.lib \
				$(BUILD)/logs/input_needs_$$corner.txt --report $(BUILD)/logs/input_shifts_$$corner.txt || exit 1; \
		done && \
		for sdc in $(FUNC_SDC) $(SHIFT_SDC); do VIEW=constraints SDC=$$sdc $(VIEWS_FROM) $(PNR_RUN) flow/views.tcl || exit 1; done && \
		VIEW=layout $(VIEWS_FROM) $(PNR_RUN) flow/views.tcl && \
		cp $(FILL_DIR)/$(DESIGN).gds $(FILL_DIR)/$(DESIGN).def $(BUILD)/views/)
	@$(PYTHON_EXE) checks/views.py $(BUILD)/views $(FILL_DIR)/$(DESIGN).def
endef

views: fill
	$(write_views)

# The ECO revision's views come from its own routed database, and make eco must have run. Its LEF
# must equal the frozen revision's but for the antenna data of rerouted pins, so the frozen
# revision's views are made first where a call signs off the ECO revision alone.
views-eco: override BUILD = $(ECO_BUILD)
views-eco:
	$(write_views)
	@$(MAKE) --no-print-directory views BUILD=$(FROZEN_BUILD) > $(BUILD)/logs/views_frozen.log 2>&1 || \
		{ echo "$@: the frozen revision's views failed, log $(BUILD)/logs/views_frozen.log"; exit 1; }
	@test -f $(FROZEN_BUILD)/views/$(DESIGN).lef || { echo "$@: $(FROZEN_BUILD)/views/$(DESIGN).lef is missing"; exit 1; }
	@grep -v ANTENNA $(FROZEN_BUILD)/views/$(DESIGN).lef > $(BUILD)/logs/lef_shapes_frozen.txt; \
	grep -v ANTENNA $(BUILD)/views/$(DESIGN).lef > $(BUILD)/logs/lef_shapes_eco.txt; \
	if cmp -s $(BUILD)/logs/lef_shapes_frozen.txt $(BUILD)/logs/lef_shapes_eco.txt; then \
		echo "PASS LEF outline, pins and obstructions equal the frozen revision's"; \
	else \
		echo "FAIL LEF differs from the frozen revision's beyond antenna data:"; \
		diff $(BUILD)/logs/lef_shapes_frozen.txt $(BUILD)/logs/lef_shapes_eco.txt | head -5; exit 1; \
	fi

# The ECO revision's models against flat timing
.PHONY: check-timing-models-eco

check-timing-models-eco:
	@$(MAKE) --no-print-directory check-timing-models BUILD=$(ECO_BUILD)

# The slow model given as the fast one must fail the views check.
check-views-selfcheck: views
	@if $(PYTHON_EXE) checks/views.py $(BUILD)/views $(FILL_DIR)/$(DESIGN).def \
		$(BUILD)/views/$(DESIGN)_slow.lib $(BUILD)/views/$(DESIGN)_slow.lib > $(BUILD)/logs/check_views_selfcheck.log 2>&1; then \
		echo "FAIL the slow model given as the fast one went unnoticed, log $(BUILD)/logs/check_views_selfcheck.log"; exit 1; \
	elif grep -q '^FAIL fast clock-to-output' $(BUILD)/logs/check_views_selfcheck.log; then \
		echo "PASS the slow model given as the fast one is caught"; \
	else \
		echo "FAIL the views check failed on something else, log $(BUILD)/logs/check_views_selfcheck.log"; exit 1; \
	fi

# ECO revision checks
# make eco writes the early-slot-release revision into its own build folder from the frozen routed
# database. These targets only read that folder, so none of them starts a frozen layout stage there.
ifndef FROZEN_BUILD
FROZEN_BUILD := $(BUILD)
endif
ECO_BUILD ?= $(FROZEN_BUILD)_eco
ECO_DEF = $(ECO_BUILD)/final/$(DESIGN).def
ECO_GDS = $(ECO_BUILD)/final/$(DESIGN).gds
ECO_CELL_LIMIT = 300

.PHONY: views-eco release check-eco-cells check-eco-cells-selfcheck check-layout-eco check-antenna-eco \
	sim-scan-eco sim-reset-x-eco

# Cells added, resized or moved against the frozen layout
check-eco-cells:
	@$(PYTHON_EXE) checks/eco_cells.py $(FROZEN_BUILD)/final/$(DESIGN).def $(ECO_DEF) $(ECO_BUILD)/eco_cells.txt \
		--limit=$(ECO_CELL_LIMIT)

# A copy of the frozen layout with one cell more than the limit moved by a site must fail. Half of
# the moved cells carry a SOURCE attribute before their place, as repair cells do.
check-eco-cells-selfcheck:
	@mkdir -p $(ECO_BUILD)/eco_cells_selfcheck
	@awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" && $$3 !~ /^sg13g2_fill_/ { \
			kind = /SOURCE/ ? "source" : "plain"; \
			if (total <= $(ECO_CELL_LIMIT) && moved[kind] <= $(ECO_CELL_LIMIT) / 2) \
				for (field = 4; field < NF; field++) if ($$field == "PLACED") { $$(field + 2) += 480; moved[kind]++; total++; break } \
		} \
		{ print }' $(FROZEN_BUILD)/final/$(DESIGN).def > $(ECO_BUILD)/eco_cells_selfcheck/moved.def
	@log=$(ECO_BUILD)/eco_cells_selfcheck/moved.log; \
	if $(PYTHON_EXE) checks/eco_cells.py $(FROZEN_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/eco_cells_selfcheck/moved.def \
		--limit=$(ECO_CELL_LIMIT) > $$log 2>&1; then \
		echo "FAIL $$(($(ECO_CELL_LIMIT) + 1)) moved cells went unnoticed, log $$log"; exit 1; \
	elif grep -q "^FAIL $$(($(ECO_CELL_LIMIT) + 1)) cells added, resized or moved" $$log; then \
		echo "PASS $$(($(ECO_CELL_LIMIT) + 1)) moved cells are caught"; \
	else \
		echo "FAIL the cell count failed on something else, log $$log"; exit 1; \
	fi

# Floorplan, clock tree at both corners and TopMetal2 spacing of the ECO layout
check-layout-eco:
	@test -f $(ECO_DEF) -a -f $(ECO_GDS) || { echo "$@: $(ECO_DEF) or $(ECO_GDS) is missing"; exit 1; }
	@mkdir -p $(ECO_BUILD)/logs
	@status=0; \
	DEF=$(ECO_DEF) SDC=$(FLOW_SDC) $(OPENROAD) -exit checks/floorplan.tcl \
		> $(ECO_BUILD)/logs/check_floorplan_final.log 2>&1 || status=1; \
	grep -h '^FAIL\|check:' $(ECO_BUILD)/logs/check_floorplan_final.log; \
	for corner in slow fast; do \
		DEF=$(ECO_DEF) SDC=$(FUNC_SDC) CORNER=$$corner $(OPENROAD) -exit checks/clock_tree.tcl \
			> $(ECO_BUILD)/logs/check_clock_tree_$$corner.log 2>&1 || status=1; \
		grep -h '^FAIL\|^PASS\|check:' $(ECO_BUILD)/logs/check_clock_tree_$$corner.log; \
	done; \
	$(PYTHON_EXE) checks/topmetal2.py $(ECO_GDS) || status=1; \
	exit $$status

check-antenna-eco:
	@test -f $(ECO_GDS) || { echo "$@: $(ECO_GDS) is missing"; exit 1; }
	@$(PYTHON_EXE) checks/antenna.py $(ECO_GDS) $(DESIGN) $(ECO_BUILD)/antenna

# Scan shift through the chains that the ECO extended, and outputs after reset, on its netlist
sim-scan-eco:
	@$(MAKE) --no-print-directory sim-scan GATE_NETLIST=$(ECO_BUILD)/final/$(DESIGN).v \
		GATE_CHAINS=$(ECO_BUILD)/scan_chains.txt GATE_DIR=$(ECO_BUILD)/gate

sim-reset-x-eco:
	@$(MAKE) --no-print-directory sim-reset-x GATE_NETLIST=$(ECO_BUILD)/final/$(DESIGN).v GATE_DIR=$(ECO_BUILD)/gate

# Sign-off
# The levels in LEVELS are built and signed off one after the other, since a whole run at this size
# takes close to 30 GB of the machine's 47, and each level's own checks follow its run. The released
# levels are first rebuilt and held to release 1.0's layouts by their hashes. Every part runs, each
# run's log goes to a file, and each level's verdict is printed as sign-off gives it. OPEN is not
# signed off: the target names such levels and fails only for a FAIL, an error or a failed check.
SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= 8
LEVELS ?= pyroxene_l2c pyroxene_l2c_eco pyroxene_l2c_lp

# SIGNOFF_FLAGS=--record renews the level's rows of runs/signoff.csv from the run's figures.
SIGNOFF_FLAGS ?=
SIGNOFF_ECO = -D frozen=$(FROZEN_BUILD) -D eco=$(ECO_BUILD)

# Per level: the target that builds it, make arguments, sign-off options and own checks
LEVEL_BUILD_pyroxene_l2c = fill
LEVEL_BUILD_pyroxene_l2c_eco = eco-fill
LEVEL_BUILD_pyroxene_l2c_lp = lp-fill
LEVEL_ARGS_pyroxene_l2c_lp = LEVEL=lp
LEVEL_SIGNOFF_pyroxene_l2c_eco = $(SIGNOFF_ECO)
LEVEL_SIGNOFF_pyroxene_l2c_lp = -D frozen=$(FROZEN_BUILD)
LEVEL_CHECKS_pyroxene_l2c = check-fill-timing check-sram-lead check-layout check-antenna sim-scan sim-reset-x views \
	check-timing-models check-timing-models-period-selfcheck
LEVEL_CHECKS_pyroxene_l2c_eco = check-fill-timing-eco check-sram-lead-eco check-fill-frozen-eco check-eco-cells check-layout-eco \
	check-antenna-eco sim-scan-eco sim-reset-x-eco views-eco check-timing-models-eco
LEVEL_CHECKS_pyroxene_l2c_lp = check-fill-timing check-sram-lead check-fill-frozen-lp check-design-lp check-layout check-spares \
	check-antenna sim-scan sim-reset-x views check-timing-models

# $(1) level, $(2) sign-off options, $(3) log name; sorts the level by its verdict
define signoff_level
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(2) $(LEVEL_SIGNOFF_$(1)) --out $(SIGNOFF_OUT)/$(3) \
		> $(SIGNOFF_OUT)/$(3).log 2>&1; \
	verdict=$$(tail -1 $(SIGNOFF_OUT)/$(3).log); \
	case "$$verdict" in \
		"SIGNOFF PASS"*) passed="$$passed $(1)" ;; \
		"SIGNOFF OPEN"*) opened="$$opened $(1)" ;; \
		*) failed="$$failed $(1)" ;; \
	esac; \
	echo "$(1): $${verdict:-no verdict, log $(SIGNOFF_OUT)/$(3).log}";
endef

define verdicts
	echo "$(1): signed off (SIGNOFF PASS):$${passed:- none}"; \
	if [ -n "$$opened" ]; then echo "$(1): OPEN, not signed off:$$opened"; fi; \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi
endef

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@passed=""; opened=""; failed=""; \
	$(MAKE) --no-print-directory check-released || failed="$$failed released"; \
	$(foreach level,$(LEVELS), \
		$(MAKE) --no-print-directory $(LEVEL_BUILD_$(level)) $(LEVEL_ARGS_$(level)) || failed="$$failed $(level):build"; \
		$(call signoff_level,$(level),$(SIGNOFF_FLAGS),$(level)) \
		for check in $(LEVEL_CHECKS_$(level)); do \
			$(MAKE) --no-print-directory $$check $(LEVEL_ARGS_$(level)) || failed="$$failed $(level):$$check"; \
		done;) \
	$(call verdicts,signoff)

# Release bars, on layouts that make signoff has built
release:
	@mkdir -p $(SIGNOFF_OUT)
	@passed=""; opened=""; failed=""; \
	$(foreach level,$(LEVELS),$(call signoff_level,$(level),--release,$(level).release)) \
	$(call verdicts,release)

# Released levels
# The routed and the filled DEF and GDS of every level must hash as runs/release_1_5.sha256 lists,
# from a build of the layouts' commit. GDS dates are left out of the hash. The earlier lists stay as
# the records of their layouts.
RELEASED_HASHES = runs/release_1_5.sha256

.PHONY: check-released check-released-selfcheck check-hashes

check-released:
	@$(MAKE) --no-print-directory fill
	@$(MAKE) --no-print-directory eco-fill
	@$(MAKE) --no-print-directory lp-fill
	@$(MAKE) --no-print-directory check-hashes

check-hashes:
	@$(PYTHON_EXE) checks/layout_hash.py --check $(RELEASED_HASHES) \
		pyroxene_l2c=$(FROZEN_BUILD) pyroxene_l2c_eco=$(ECO_BUILD) pyroxene_l2c_lp=$(LP_BUILD)

# A copy of the frozen revision's filled DEF with one fill shape moved by a micron must fail, while
# its routed files still pass.
check-released-selfcheck:
	@test -f $(FROZEN_BUILD)/filled/$(DESIGN).def || { echo "$@: $(FROZEN_BUILD)/filled/$(DESIGN).def is missing"; exit 1; }
	@rm -rf $(FROZEN_BUILD)/released_selfcheck && mkdir -p $(FROZEN_BUILD)/released_selfcheck/filled
	@ln -s $$(realpath $(FROZEN_BUILD)/final) $(FROZEN_BUILD)/released_selfcheck/final
	@awk '!done && $$1 == "-" && $$2 == "LAYER" && $$4 == "RECT" { $$6 += 1000; $$10 += 1000; done = 1 } { print }' \
		$(FROZEN_BUILD)/filled/$(DESIGN).def > $(FROZEN_BUILD)/released_selfcheck/filled/$(DESIGN).def
	@cp $(FROZEN_BUILD)/filled/$(DESIGN).gds $(FROZEN_BUILD)/released_selfcheck/filled/
	@log=$(FROZEN_BUILD)/released_selfcheck/check.log; \
	if $(PYTHON_EXE) checks/layout_hash.py --check $(RELEASED_HASHES) pyroxene_l2c=$(FROZEN_BUILD)/released_selfcheck > $$log 2>&1; then \
		echo "FAIL a moved fill shape in the filled DEF went unnoticed, log $$log"; exit 1; \
	elif grep -q '^FAIL pyroxene_l2c filled/pyroxene_l2c.def .* differs from the released' $$log && \
		grep -q '^PASS pyroxene_l2c final/pyroxene_l2c.def' $$log && grep -q '^PASS pyroxene_l2c filled/pyroxene_l2c.gds' $$log; then \
		echo "PASS a moved fill shape in the filled DEF is caught"; \
	else \
		echo "FAIL the hash check failed on something else, log $$log"; exit 1; \
	fi

signoff-timing: gds
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/$(DESIGN).toml -j 8 --only slack,electrical,clocks,sdc,constrained,exceptions \
		--out $(SIGNOFF_OUT)/$(DESIGN).timing > $(SIGNOFF_OUT)/$(DESIGN).timing.log 2>&1; \
		status=$$?; tail -3 $(SIGNOFF_OUT)/$(DESIGN).timing.log; exit $$status

# Placement, macros, supplies, routing, slack and constraints of the filled layout, judged by sign-off
check-route: fill
	$(SIGNOFF) run signoff/$(SIGNOFF_NAME).toml -j 4 --only placement,macros,grid,routing,slack,sdc,constrained,exceptions \
		--out $(SIGNOFF_OUT)/$(SIGNOFF_NAME).route

# The same checks of the ECO revision's routed layout
# The ECO's design file is the frozen one with the ECO's RTL copy and +eco=1 on each bench run.
# The self-check adds a run to a copy of the frozen file only, which must fail.
.PHONY: check-design-eco check-design-eco-selfcheck

check-design-eco:
	@$(PYTHON_EXE) checks/design_eco.py design.json design_eco.json

check-design-eco-selfcheck:
	@mkdir -p $(BUILD)/logs
	@$(PYTHON_EXE) -c 'import json, sys; d = json.load(open("design.json")); d["bench"]["plusargs"].append("+test=workload +seed=9"); json.dump(d, sys.stdout, indent=2)' \
		> $(BUILD)/logs/design_extra_run.json
	@log=$(BUILD)/logs/check_design_eco_selfcheck.log; \
	if $(PYTHON_EXE) checks/design_eco.py $(BUILD)/logs/design_extra_run.json design_eco.json > $$log 2>&1; then \
		echo "FAIL a bench run missing from the ECO's design file went unnoticed, log $$log"; exit 1; \
	elif grep -q '^FAIL design.bench.plusargs: 12 entries where 13 are expected' $$log; then \
		echo "PASS a bench run missing from the ECO's design file is caught"; \
	else \
		echo "FAIL the design file check failed on something else, log $$log"; exit 1; \
	fi

.PHONY: check-route-eco

check-route-eco: eco-fill
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml -j 4 $(SIGNOFF_ECO) --only placement,macros,grid,routing,slack,sdc,constrained,exceptions \
		--out $(SIGNOFF_OUT)/$(DESIGN)_eco.route

# Equivalence of the routed netlist with the RTL
# The scan outputs are taken off a copy of the netlist, as the reference leaves them out. The proof
# runs in the real folder with its inputs one folder below, and only a proof of equality passes.
# EQUIV_NETLIST gives another netlist to prove.
.PHONY: equiv

EQUIV_DIR = $(BUILD)/equiv
EQUIV_NETLIST ?= $(BUILD)/final/$(DESIGN).v

equiv: route
	@test -n "$(EQUIV_REF)" -a -n "$(EQUIV_JOB)" -a -n "$(EQUIV_RUN)" || \
		{ echo "equiv: EQUIV_REF, EQUIV_JOB and EQUIV_RUN are not set"; exit 1; }
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	@awk '/^module / { in_ports = 1 } in_ports && /scan_out\);/ { sub(/,[ \t]*$$/, ");", previous); print previous; previous = ""; in_ports = 0; next } \
		{ if (NR > 1) print previous; previous = $$0 } END { print previous }' $(EQUIV_NETLIST) | \
		sed -E 's/^ output (\[[0-9]+:[0-9]+\] )?scan_out;/ wire \1scan_out;/' > $(EQUIV_DIR)/inputs/netlist.v
	@grep -q '^ wire \(\[[0-9]*:[0-9]*\] \)\?scan_out;' $(EQUIV_DIR)/inputs/netlist.v || \
		{ echo "equiv: no scan_out output in $(EQUIV_NETLIST)"; exit 1; }
	$(EQUIV_REF) -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/inputs/stages
	sed -e 's|@INPUTS@|inputs|g' -e 's|@TOP@|$(DESIGN)|g' -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; \
		echo "equiv: exit $$status, log $(EQUIV_DIR)/equiv.log"; exit $$status

# The input buffer of ptw_req_in[5], before the first pass-through stage, turned into an inverter must
# be proved unequal (exit 1). Equal, undecided or refused fails.
.PHONY: equiv-selfcheck

EQUIV_SELFCHECK_DIR = $(BUILD)/equiv_selfcheck

equiv-selfcheck: route
	@mkdir -p $(EQUIV_SELFCHECK_DIR)
	@awk '/^ sg13g2_buf_[0-9]+ [^ ]+ \(\.A\(ptw_req_in\[5\]\),$$/ { sub(/sg13g2_buf_[0-9]+/, "sg13g2_inv_1"); found = 1; print; next } \
		found == 1 && /\.X\(/ { sub(/\.X\(/, ".Y("); found = 2 } { print } END { exit found != 2 }' \
		$(BUILD)/final/$(DESIGN).v > $(EQUIV_SELFCHECK_DIR)/inverted.v || \
		{ echo "FAIL no input buffer on ptw_req_in[5] in $(BUILD)/final/$(DESIGN).v"; exit 1; }
	@log=$(EQUIV_SELFCHECK_DIR)/equiv.log; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(EQUIV_SELFCHECK_DIR)/inverted.v EQUIV_DIR=$(EQUIV_SELFCHECK_DIR)/run \
		> $$log 2>&1; \
	if grep -q '^equiv: exit 1,' $$log; then \
		echo "PASS the inverted input ptw_req_in[5] is refuted"; \
	else \
		echo "FAIL the inverted input ptw_req_in[5] is not refuted: $$(grep '^equiv: exit' $$log), log $$log"; exit 1; \
	fi

# Continuous integration
# Sign-off's function checks of the three levels and the testbench runs go in the background beside
# the flows. The frozen revision and the low-power derivative are laid out side by side. The early
# sign-off and the floorplan check of each placed layout run beside its clock tree and routing. On
# a routed layout, sign-off's layout, slack and constraint checks, the equivalence proof and the fill
# stage with its timing check run beside the scan and reset runs, and the frozen one is followed by
# the ECO revision's flow, whose routed layout gets the same checks, with its early sign-off, its
# equivalence proof, scan and reset runs and cell count. Once every level is filled, the routed and
# filled layouts are compared with the released hashes. Each part writes its log to build/ci_logs,
# and any part that fails, or is not reached, fails the target, but for the listed misses below.
CI_LOGS = build/ci_logs
CI_FUNCTION = lock,design,bench,coverage,mutants

# Parts that end on a miss which the README lists under its open points. They run like the others and
# keep their logs, and their failure is reported but does not fail the target. Every other part must
# pass. The layouts of runs r21, e11 and l08 leave none.
CI_LISTED_MISSES =

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@make="$(MAKE) --no-print-directory"; \
	part() { \
		name=$$1; shift; start=$$(date +%s); \
		"$$@" > $(CI_LOGS)/$$name.log 2>&1; status=$$?; \
		seconds=$$(($$(date +%s) - start)); echo "$$name $$status $$seconds" >> $(CI_LOGS)/parts.txt; \
		if [ $$status -eq 0 ]; then echo "ci: $$name passed in $$seconds s: $$(tail -1 $(CI_LOGS)/$$name.log)"; \
		else echo "ci: $$name FAILED in $$seconds s, log $(CI_LOGS)/$$name.log"; tail -5 $(CI_LOGS)/$$name.log; fi; \
		return $$status; \
	}; \
	verdict() { \
		name=$$1; \
		echo "ci: $$name verdict: $$(grep -h '^SIGNOFF ' $(CI_LOGS)/$$name.log | tail -1)"; \
	}; \
	part lp-rtl $$make lp-rtl; \
	{ part eco-synth $$make eco-synth; \
	  part function $(SIGNOFF) run signoff/$(DESIGN).toml -j 4 --only $(CI_FUNCTION); verdict function; \
	  part function-eco $(SIGNOFF) run signoff/$(DESIGN)_eco.toml -j 4 --only $(CI_FUNCTION) $(SIGNOFF_ECO); verdict function-eco; \
	  part function-lp $(SIGNOFF) run signoff/pyroxene_l2c_lp.toml -j 4 --only $(CI_FUNCTION); verdict function-lp; } & \
	{ part bench $$make check-design-eco check-design-eco-selfcheck check-verdicts-selfcheck sim sim-original sim-eco sim-eco-all sim-lru-selfcheck \
		  sim-mend sim-mend-selfcheck; \
	  part bench-lp $$make check-design-lp check-design-lp-selfcheck sim-lp sim-lp-all; } & \
	{ part place-lp $$make place LEVEL=lp && \
	  { part early-lp $$make early LEVEL=lp & \
	    part check-floorplan-lp $$make check-floorplan LEVEL=lp & \
	    part route-lp $$make route gds LEVEL=lp && \
	    { { part fill-lp $$make fill LEVEL=lp && \
	        { part fill-timing-lp $$make check-fill-timing LEVEL=lp; part sram-lead-lp $$make check-sram-lead LEVEL=lp; \
	          part check-route-lp $$make check-route LEVEL=lp; }; } & \
	      part equiv-lp $$make equiv LEVEL=lp & \
	      part gate-lp $$make sim-scan sim-reset-x LEVEL=lp; \
	      part spares-lp $$make check-spares LEVEL=lp; wait; }; wait; }; } & \
	part synth $$make synth && part place $$make place && \
	{ part early $$make early & \
	  part check-floorplan $$make check-floorplan & \
	  part route $$make route gds && \
	  { { part fill $$make fill && \
	      { part fill-timing-selfcheck $$make check-fill-timing-selfcheck; part fill-timing $$make check-fill-timing; \
	        part sram-lead $$make check-sram-lead; part check-route $$make check-route; }; } & \
	    part equiv $$make equiv & \
	    part gate $$make sim-scan sim-reset-x sim-scan-selfcheck sim-reset-x-selfcheck; \
	    part eco $$make eco && \
	    { { part fill-eco $$make eco-fill && \
	        { part fill-timing-eco $$make check-fill-timing-eco; part sram-lead-eco $$make check-sram-lead-eco; \
	          part check-route-eco $$make check-route-eco; }; } & \
	      part early-eco $$make early-eco & \
	      part eco-equiv $$make eco-equiv; \
	      part eco-checks $$make sim-scan-eco sim-reset-x-eco check-eco-cells; wait; }; wait; }; }; \
	wait; \
	part released $$make check-hashes check-released-selfcheck; \
	expected="lp-rtl eco-synth function function-eco function-lp bench bench-lp place-lp early-lp check-floorplan-lp \
		route-lp check-route-lp equiv-lp fill-lp fill-timing-lp sram-lead-lp gate-lp spares-lp synth place early check-floorplan route \
		check-route equiv fill fill-timing-selfcheck fill-timing sram-lead gate eco check-route-eco early-eco fill-eco fill-timing-eco sram-lead-eco \
		eco-equiv eco-checks released"; \
	failed=""; listed=""; \
	for name in $$expected; do \
		if grep -q "^$$name 0 " $(CI_LOGS)/parts.txt; then \
			case " $(CI_LISTED_MISSES) " in *" $$name "*) echo "ci: $$name passed, and the list of misses still names it";; esac; \
		else \
			case " $(CI_LISTED_MISSES) " in *" $$name "*) listed="$$listed $$name";; *) failed="$$failed $$name";; esac; \
		fi; \
	done; \
	for name in function function-eco function-lp early early-eco early-lp check-route check-route-eco check-route-lp; do \
		verdict=$$(grep -h '^SIGNOFF ' $(CI_LOGS)/$$name.log 2>/dev/null | tail -1); \
		echo "ci: $$name: $${verdict:-no verdict}"; \
	done; \
	if [ -n "$$listed" ]; then echo "ci: failed on misses that the README lists as open:$$listed"; fi; \
	if [ -n "$$failed" ]; then echo "ci: failed or not reached:$$failed"; exit 1; fi; \
	echo "ci: every part passed but the listed misses"

clean:
	rm -rf $(BUILD)

# A run that ends OPEN must be reported as open and not signed off, and must not fail the target.
.PHONY: check-verdicts-selfcheck

check-verdicts-selfcheck:
	@mkdir -p build/verdicts_selfcheck
	@log=build/verdicts_selfcheck/release.log; \
	$(MAKE) --no-print-directory release LEVELS=pyroxene_l2c_lp SIGNOFF=tests/verdicts/open.sh \
		SIGNOFF_OUT=build/verdicts_selfcheck > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^pyroxene_l2c_lp: SIGNOFF OPEN' $$log && \
		grep -q '^release: OPEN, not signed off: pyroxene_l2c_lp$$' $$log && \
		grep -q '^release: signed off (SIGNOFF PASS): none$$' $$log; then \
		echo "PASS an OPEN verdict is printed as open and not signed off"; \
	else \
		echo "FAIL an OPEN verdict was not reported as open (exit $$status), log $$log"; exit 1; \
	fi
