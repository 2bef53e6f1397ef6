# Gate-level runs on the routed netlist
BUILD ?= build/pyroxene_l2c
GATE_NETLIST ?= $(BUILD)/final/pyroxene_l2c.v
GATE_CHAINS ?= $(BUILD)/scan_chains.txt
GATE_DIR ?= build/gate
GATE_TIMEOUT = 1800
RESET_X_ARGS ?=

# $(1) file list, $(2) testbench
define gate_list
	@test -n "$(BENCH_CELLS)" || { echo "$@: the cell models are not set, tb/sim.mk must be included"; exit 1; }
	@test -f $(GATE_NETLIST) || { echo "$@: $(GATE_NETLIST) is missing"; exit 1; }
	@mkdir -p $(dir $(1))
	@{ echo $(GATE_NETLIST); for f in $(BENCH_MODELS); do echo $$f; done; \
	  echo "$(BENCH_CELLS)"; echo $(2); } > $(1)
endef

# $(1) file list, $(2) top, $(3) plusargs, $(4) log, $(5) last line of a pass
define gate_run
	@timeout $(GATE_TIMEOUT) $(SIM_GATE_RUN) $(1) $(2) $(SIM_BENCH_SEED) $(3) > $(4) 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|XZ|NOTE|first|[0-9]+ )' $(4); \
	last=$$(grep -v '^ *$$' $(4) | tail -1); \
	echo "$$last"; \
	if [ $$status -ne 0 ] || [ "$$last" != "$(5)" ]; then \
		echo "$@ failed (simulator exit $$status), log $(4)"; exit 1; \
	fi
endef

.PHONY: sim-scan sim-reset-x sim-scan-selfcheck sim-reset-x-selfcheck

# Scan shift
sim-scan:
	$(call gate_list,$(GATE_DIR)/scan.f,tb/scan_shift_tb.sv)
	@test -f $(GATE_CHAINS) || { echo "$@: $(GATE_CHAINS) is missing"; exit 1; }
	$(call gate_run,$(GATE_DIR)/scan.f,$(SIM_SCAN_TOP),+chains=$(GATE_CHAINS),$(GATE_DIR)/scan.log,SCAN PASS)

# Outputs after reset
sim-reset-x:
	$(call gate_list,$(GATE_DIR)/reset_x.f,tb/reset_x_tb.sv)
	$(call gate_run,$(GATE_DIR)/reset_x.f,$(SIM_RESET_X_TOP),$(RESET_X_ARGS),$(GATE_DIR)/reset_x.log,RESETX PASS)

# Chain 15 one flop longer than the table says must fail.
sim-scan-selfcheck:
	$(call gate_list,$(GATE_DIR)/scan.f,tb/scan_shift_tb.sv)
	@test -f $(GATE_CHAINS) || { echo "$@: $(GATE_CHAINS) is missing"; exit 1; }
	@mkdir -p $(GATE_DIR)/selfcheck
	@awk '$$1 == "chain" && $$2 == 15 { $$4 = $$4 + 1 } { print }' $(GATE_CHAINS) > $(GATE_DIR)/selfcheck/scan_chains.txt
	@timeout $(GATE_TIMEOUT) $(SIM_GATE_RUN) $(GATE_DIR)/scan.f $(SIM_SCAN_TOP) $(SIM_BENCH_SEED) \
		+chains=$(GATE_DIR)/selfcheck/scan_chains.txt > $(GATE_DIR)/selfcheck/scan_length.log 2>&1; \
	log=$(GATE_DIR)/selfcheck/scan_length.log; \
	if grep -q '^FAIL chain 15 ' $$log && grep -q '^SCAN FAIL' $$log; then \
		echo "PASS the wrong length of chain 15 is caught"; \
	else \
		echo "FAIL the wrong length of chain 15 went unnoticed, log $$log"; exit 1; \
	fi

# An X forced onto one output bit, and a reset never released, must each fail.
sim-reset-x-selfcheck:
	$(call gate_list,$(GATE_DIR)/reset_x.f,tb/reset_x_tb.sv)
	@mkdir -p $(GATE_DIR)/selfcheck
	@timeout $(GATE_TIMEOUT) $(SIM_GATE_RUN) $(GATE_DIR)/reset_x.f $(SIM_RESET_X_TOP) $(SIM_BENCH_SEED) \
		+skip_port=scan_out +break_output=20 > $(GATE_DIR)/selfcheck/reset_x_output.log 2>&1; \
	log=$(GATE_DIR)/selfcheck/reset_x_output.log; \
	if grep -q '^XZ mc_wr_strb\[5\] ' $$log && grep -q '^RESETX FAIL' $$log; then \
		echo "PASS the forced X on mc_wr_strb[5] is caught"; \
	else \
		echo "FAIL the forced X on mc_wr_strb[5] went unnoticed, log $$log"; exit 1; \
	fi
	@timeout $(GATE_TIMEOUT) $(SIM_GATE_RUN) $(GATE_DIR)/reset_x.f $(SIM_RESET_X_TOP) $(SIM_BENCH_SEED) \
		+skip_port=scan_out +hold_reset > $(GATE_DIR)/selfcheck/reset_x_held.log 2>&1; \
	log=$(GATE_DIR)/selfcheck/reset_x_held.log; \
	if grep -q '^FAIL the reset was never released' $$log && grep -q '^RESETX FAIL' $$log; then \
		echo "PASS the reset that is never released is caught"; \
	else \
		echo "FAIL the reset that is never released went unnoticed, log $$log"; exit 1; \
	fi
