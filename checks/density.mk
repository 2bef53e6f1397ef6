# Layer density of the filled GDS against the kit's density deck
DESIGN ?= pyroxene_l2c
BUILD ?= build/$(DESIGN)
PYTHON_EXE ?= python3

DENSITY_GDS ?= $(BUILD)/filled/$(DESIGN).gds
DENSITY_DIR ?= $(BUILD)/density
DENSITY_THREADS ?= 4

.PHONY: report-density report-density-selfcheck

# Violations are findings for the integration notes, so only a run that cannot be read fails.
report-density:
	@test -f $(DENSITY_GDS) || { echo "$@: $(DENSITY_GDS) is missing"; exit 1; }
	@mkdir -p $(DENSITY_DIR)
	@start=$$(date +%s); \
	$(PYTHON_EXE) checks/density.py $(DENSITY_GDS) $(DENSITY_DIR) --threads $(DENSITY_THREADS) \
		> $(DENSITY_DIR)/density.log 2>&1; status=$$?; \
	tail -1 $(DENSITY_DIR)/density.log; \
	echo "$@: exit $$status after $$(($$(date +%s) - start)) s, report $(DENSITY_DIR)/density.rpt"; \
	exit $$status

# An empty file and a GDS without a top cell must each stop the check with its own message.
report-density-selfcheck:
	@mkdir -p $(DENSITY_DIR)/selfcheck
	@: > $(DENSITY_DIR)/selfcheck/empty.gds
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; db.Layout().write(sys.argv[1])' $(DENSITY_DIR)/selfcheck/no_top.gds
	@failed=0; \
	for case in "empty:is empty" "no_top:has no top cell"; do \
		name=$${case%%:*}; expected=$${case#*:}; log=$(DENSITY_DIR)/selfcheck/$$name.log; \
		if $(PYTHON_EXE) checks/density.py $(DENSITY_DIR)/selfcheck/$$name.gds $(DENSITY_DIR)/selfcheck/$$name \
			--threads 1 > $$log 2>&1; then \
			echo "FAIL $$name.gds passed the density check, log $$log"; failed=1; \
		elif grep -q "^FAIL density: .*/$$name.gds $$expected$$" $$log; then \
			echo "PASS $$name.gds is refused: $$(tail -1 $$log)"; \
		else \
			echo "FAIL $$name.gds failed on something else, log $$log"; failed=1; \
		fi; \
	done; \
	exit $$failed
