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

.DEFAULT_GOAL := place

include tools/tools.mk
-include tb/sim.mk model/murphi/model.mk

.PHONY: synth floorplan place report early clean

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
	flow/libraries.tcl flow/lefs.tcl flow/parasitics.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl $(SDC_FILES) tools/tools.mk

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),,$(BUILD)/floorplan.odb,\
		NETLIST=$(BUILD)/synth/$(DESIGN).v SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) $(PNR_RUN) flow/floorplan.tcl)
	@grep -h '^floorplan:\|^macros:' $(BUILD)/logs/floorplan.log || true

# Placement with scan chains and repair
PLACE_INPUTS = $(BUILD)/floorplan.sha256 flow/place.tcl flow/scan.tcl flow/libraries.tcl flow/lefs.tcl flow/parasitics.tcl \
	flow/settings/place.tcl $(SDC_FILES) tools/tools.mk

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),,$(BUILD)/placed.odb,\
		SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) $(PNR_RUN) flow/place.tcl)
	@$(MAKE) --no-print-directory report

# Placed timing in both modes and a picture
REPORT_INPUTS = $(BUILD)/place.sha256 flow/report.tcl flow/picture.tcl flow/libraries.tcl flow/lefs.tcl flow/parasitics.tcl $(SDC_FILES)

report:
	$(call stage,report,$(REPORT_INPUTS),$(PICTURE_WIDTH),$(BUILD)/reports/func.rpt,\
		mkdir -p $(BUILD)/reports && \
		SDC=$(FUNC_SDC) OUT_DIR=$(BUILD) REPORT=$(BUILD)/reports/func.rpt $(PNR_RUN) flow/report.tcl && \
		SDC=$(SHIFT_SDC) OUT_DIR=$(BUILD) REPORT=$(BUILD)/reports/shift.rpt $(PNR_RUN) flow/report.tcl && \
		DEF=$(BUILD)/placed.def IMAGE=$(BUILD)/reports/placed.png WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
			$(OPENROAD) -exit flow/picture.tcl)
	@cat $(BUILD)/reports/func.rpt $(BUILD)/reports/shift.rpt

# Constraints and taps on the placed layout
early: place
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/placed.def

clean:
	rm -rf $(BUILD)
