# Low-power derivative
# make lp patches its RTL copy (lp-rtl) and builds it through the shared stages with LEVEL=lp, so
# its layout lands in build/pyroxene_l2c_lp.
.PHONY: lp lp-fill check-design-lp check-design-lp-selfcheck

lp:
	@$(MAKE) --no-print-directory lp-rtl
	@$(MAKE) --no-print-directory gds LEVEL=lp

lp-fill:
	@$(MAKE) --no-print-directory lp
	@$(MAKE) --no-print-directory fill LEVEL=lp

# Its design file and early-release runs are the ECO revision's but for the RTL copy. The self-check
# changes the workload's seed in a copy, which must fail.
check-design-lp:
	@$(PYTHON_EXE) checks/design_lp.py design_eco.json design_lp.json signoff/pyroxene_l2c_eco.toml signoff/pyroxene_l2c_lp.toml

check-design-lp-selfcheck:
	@mkdir -p $(LP_BUILD)/logs
	@$(PYTHON_EXE) -c 'import json, sys; d = json.load(open("design_lp.json")); d["bench"]["plusargs"][0] += " +seed=9"; json.dump(d, sys.stdout, indent=2)' \
		> $(LP_BUILD)/logs/design_other_workload.json
	@log=$(LP_BUILD)/logs/check_design_lp_selfcheck.log; \
	if $(PYTHON_EXE) checks/design_lp.py design_eco.json $(LP_BUILD)/logs/design_other_workload.json \
		signoff/pyroxene_l2c_eco.toml signoff/pyroxene_l2c_lp.toml > $$log 2>&1; then \
		echo "FAIL a changed workload in the design file went unnoticed, log $$log"; exit 1; \
	elif grep -q '^FAIL design.bench.plusargs\[0\]: "+test=workload +eco=1 +seed=9"' $$log; then \
		echo "PASS a changed workload in the design file is caught"; \
	else \
		echo "FAIL the design file check failed on something else, log $$log"; exit 1; \
	fi

# Spare cells of the routed layout
.PHONY: check-spares check-spares-selfcheck
CELL_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

check-spares:
	@$(PYTHON_EXE) checks/spares.py $(BUILD)/final/$(DESIGN).def $(CELL_LEF) > $(BUILD)/reports/spare_check.txt; \
		status=$$?; grep -v '^cluster ' $(BUILD)/reports/spare_check.txt; exit $$status

# A copy with one spare inverter's output joined to a signal net must fail.
check-spares-selfcheck:
	@mkdir -p $(BUILD)/spares_selfcheck
	@awk '/^NETS / { inside = 1 } inside && !done && /^    - / && !/spare_/ { done = sub(/ \( /, " ( spare_00_inv_1_0 Y ) ( ") } { print }' \
		$(BUILD)/final/$(DESIGN).def > $(BUILD)/spares_selfcheck/joined.def
	@log=$(BUILD)/spares_selfcheck/check.log; \
	if $(PYTHON_EXE) checks/spares.py $(BUILD)/spares_selfcheck/joined.def $(CELL_LEF) > $$log 2>&1; then \
		echo "FAIL a spare output joined to a signal net went unnoticed, log $$log"; exit 1; \
	elif grep -q '^FAIL spare_00_inv_1_0: output Y is connected to' $$log; then \
		echo "PASS a spare output joined to a signal net is caught"; \
	else \
		echo "FAIL the spare check failed on something else, log $$log"; exit 1; \
	fi
