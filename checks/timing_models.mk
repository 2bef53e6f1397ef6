# Timing models against flat timing of the routed netlist in a top with a register on every port
.PHONY: check-timing-models check-timing-models-selfcheck

TIMING_MODELS_VIEWS ?= $(BUILD)/views
TIMING_MODELS_OUT ?= $(BUILD)
TIMING_MODELS_LIMITS ?= signoff/$(DESIGN).limits.toml

# $(1) output folder, $(2) model of the fast corner; fails if a run or the comparison fails
define timing_models
	@rm -rf $(1) && mkdir -p $(1)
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
