# Protocol model checks (rumur), run outside CI

MODEL_BUILD = build/model
MODEL_THREADS = 4
MODEL_SECONDS = 300

MODEL_RUNS = messages pipeline_original pipeline_original_errors pipeline_eviction pipeline_eco \
	pipeline_eco_errors

# Each run names its model and the constants it changes in a copy
model_file_messages = model/murphi/messages.m
model_file_pipeline_original = model/murphi/pipeline.m
model_file_pipeline_original_errors = model/murphi/pipeline.m
model_file_pipeline_eviction = model/murphi/pipeline.m
model_file_pipeline_eco = model/murphi/pipeline.m
model_file_pipeline_eco_errors = model/murphi/pipeline.m

model_set_pipeline_original_errors = DATA_ERRORS=true MEMORY_ERRORS=true
model_set_pipeline_eviction = THIRD_LINE=LineD NO_WRITES=true
model_set_pipeline_eco = ESR_EN=true SECOND_LINE=LineC
model_set_pipeline_eco_errors = ESR_EN=true DATA_ERRORS=true SECOND_LINE=LineC

.PHONY: model

model:
	@for run in $(MODEL_RUNS); do $(MAKE) --no-print-directory model-$$run || exit 1; done

# A run fails on a property, a deadlock, a setting that matches no constant,
# a missing tool or a run past MODEL_SECONDS.
model-%:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@test -n "$(model_file_$*)" || { echo "model: no run named $*"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@cp $(model_file_$*) $(MODEL_BUILD)/$*.m
	@for setting in $(model_set_$*); do \
		name=$${setting%%=*}; value=$${setting#*=}; \
		sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$*.m; \
		grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$*.m || { echo "model: $* sets no constant $$name"; exit 1; }; \
	done
	@rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$*.log | tail -1); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
		echo "model $*: pass, $$states, $$seconds s"; \
	elif [ $$status -eq 124 ]; then \
		echo "model $*: FAIL, cut off after $(MODEL_SECONDS) s"; exit 1; \
	else \
		echo "model $*: FAIL, $$seconds s, trace in $(MODEL_BUILD)/$*.log"; \
		grep -A2 'error trace for' $(MODEL_BUILD)/$*.log | tail -1; exit 1; \
	fi
