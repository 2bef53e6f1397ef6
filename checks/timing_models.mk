# Timing models against flat timing of the routed netlist in a top with a register on every port
.PHONY: check-timing-models check-timing-models-selfcheck

TIMING_MODELS_VIEWS ?= $(BUILD)/views
TIMING_MODELS_OUT ?= $(BUILD)
TIMING_MODELS_LIMITS ?= signoff/$(DESIGN).limits.toml

# $(1) output folder, $(2) model of the fast corner; fails if a run, the comparison or a model's
# minimum period fails
define timing_models
	@rm -rf $(1) && mkdir -p $(1)
	@$(PYTHON_EXE) checks/timing_models.py period $(FUNC_SDC) $(TIMING_MODELS_VIEWS)/$(DESIGN)_slow.lib $(2) \
		> $(1)/periods.txt 2>&1 || touch $(1)/periods.failed; cat $(1)/periods.txt
	@$(PYTHON_EXE) checks/timing_models.py top $(TIMING_MODELS_VIEWS) $(TIMING_MODELS_LIMITS) $(1)
	@status=0; \
	for corner in slow fast; do \
		model=$(TIMING_MODELS_VIEWS)/$(DESIGN)_$$corner.lib; \
		if [ $$corner = fast ]; then model=$(2); fi; \
		for kind in netlist model; do \
			CORNER=$$corner KIND=$$kind MODEL=$$model VIEWS=$(TIMING_MODELS_VIEWS) OUT_DIR=$(1) \
				$(PNR_RUN) checks/timing_models.tcl > $(1)/$${kind}_$$corner.log 2>&1 || \
				{ echo "FAIL $$kind run of the $$corner corner, log $(1)/$${kind}_$$corner.log"; status=1; }; \
			grep -h '^timing_models: ' $(1)/$${kind}_$$corner.log >> $(1)/run_times.txt; \
		done; \
	done; \
	$(PYTHON_EXE) checks/timing_models.py compare $(1) || status=1; \
	if [ -f $(1)/periods.failed ]; then status=1; fi; \
	exit $$status
endef

check-timing-models:
	$(call timing_models,$(TIMING_MODELS_OUT)/timing_models,$(TIMING_MODELS_VIEWS)/$(DESIGN)_fast.lib)

# The slow model given as the fast one must fail at the fast corner's outputs, which the real
# models match to a few picoseconds.
check-timing-models-selfcheck:
	@mkdir -p $(TIMING_MODELS_OUT)
	@log=$(TIMING_MODELS_OUT)/timing_models_selfcheck.log; \
	if $(MAKE) --no-print-directory timing-models-slow-as-fast > $$log 2>&1; then \
		echo "FAIL the slow model given as the fast one went unnoticed, log $$log"; exit 1; \
	elif grep -q '^FAIL fast setup outputs worst difference' $$log && grep -q '^FAIL fast hold outputs worst difference' $$log; then \
		echo "PASS the slow model given as the fast one is caught"; \
	else \
		echo "FAIL the timing model check failed on something else, log $$log"; exit 1; \
	fi

.PHONY: timing-models-slow-as-fast
timing-models-slow-as-fast:
	$(call timing_models,$(TIMING_MODELS_OUT)/timing_models_selfcheck,$(TIMING_MODELS_VIEWS)/$(DESIGN)_slow.lib)

# A slow model whose minimum period of core_clk lies 0.05 ns over the clock must fail the bound.
.PHONY: check-timing-models-period-selfcheck
check-timing-models-period-selfcheck:
	@mkdir -p $(TIMING_MODELS_OUT)/timing_models_period_selfcheck
	@test -f $(TIMING_MODELS_VIEWS)/$(DESIGN)_slow.lib || { echo "FAIL $(TIMING_MODELS_VIEWS)/$(DESIGN)_slow.lib is missing"; exit 1; }
	@out=$(TIMING_MODELS_OUT)/timing_models_period_selfcheck; \
	$(PYTHON_EXE) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		pin = text.index("pin(\"core_clk\")"); at = text.index("minimum_period", pin); \
		head, tail = text[:at], text[at:]; tail = re.sub(r"values\(\"[^\"]+\"\)", "values(\"8.05000\")", tail, count=2); \
		open(sys.argv[2], "w").write(head + tail)' $(TIMING_MODELS_VIEWS)/$(DESIGN)_slow.lib $$out/slow_over.lib || exit 1; \
	if $(PYTHON_EXE) checks/timing_models.py period $(FUNC_SDC) $$out/slow_over.lib > $$out/period.log 2>&1; then \
		echo "FAIL a minimum period of 8.05 ns for core_clk went unnoticed, log $$out/period.log"; exit 1; \
	elif grep -q '^FAIL slow_over.lib: core_clk minimum period 8.050 ns' $$out/period.log; then \
		echo "PASS a minimum period of 8.05 ns for core_clk is caught"; \
	else \
		echo "FAIL the period bound failed on something else, log $$out/period.log"; exit 1; \
	fi
