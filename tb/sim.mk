# Testbench runs on the RTL, on the original RTL and on the ECO revision
include tools/sim_bench.mk

BENCH_DIR = build/bench
BENCH_RUNS = tests/cases/bench_runs.txt
ECO_RUNS = tests/cases/eco_runs.txt
BENCH_SOURCES = tb/l2c_tb_pkg.sv model/l2c_model.sv tb/l2c_core_agent.sv tb/l2c_memory_agent.sv \
	tb/l2c_ahb_master.sv tb/pyroxene_l2c_tb.sv

# SRAM models: our own where tb/models has them, else the kit's functional ones
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS = $(if $(wildcard tb/models/*.v),$(wildcard tb/models/*.v),\
	$(foreach size,64x64 256x64 512x64 512x16,$(KIT_SRAM)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	$(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
BENCH_CELLS = $(SIM_LIBRARY) $(KIT_CELLS)/sg13g2_udp.v $(SIM_LIBRARY) $(KIT_CELLS)/sg13g2_stdcell.v

# $(1) file list, $(2) RTL folder
define bench_list
	mkdir -p $(dir $(1))
	{ echo -DFUNCTIONAL; ls $(2)/*.v; for f in $(BENCH_MODELS); do echo $$f; done; \
	  echo "$(BENCH_CELLS)"; for f in $(BENCH_SOURCES); do echo $$f; done; } > $(1)
endef

# $(1) file list, $(2) log folder, $(3) extra options; one line per run, then the totals
define bench_runs
	@mkdir -p $(2)
	@passed=0; failed=0; \
	while read -r args; do \
		case "$$args" in ''|'#'*) continue ;; esac; \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		log=$(2)/$$name.log; \
		timeout 600 $(SIM_BENCH) -f $(1) $(SIM_BENCH_TOP) $(SIM_BENCH_SEED) $(3) $$args +period_ns=8 > $$log 2>&1; \
		last=$$(grep -v '^ *$$' $$log | tail -1); \
		figures=$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); echo "PASS $$name $$figures"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$name ($$(grep -c '^MISMATCH' $$log) mismatches shown, log $$log)"; \
		fi; \
	done < $(BENCH_RUNS_LIST); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: sim sim-original sim-random-start eco-rtl sim-eco sim-eco-all sim-eco-verilator sim-selfcheck sim-lru-selfcheck \
	sim-verilator

sim: BENCH_RUNS_LIST = $(BENCH_RUNS)
sim:
	@$(call bench_list,$(BENCH_DIR)/rtl.f,rtl)
	$(call bench_runs,$(BENCH_DIR)/rtl.f,$(BENCH_DIR)/rtl,)

sim-original: BENCH_RUNS_LIST = $(BENCH_RUNS)
sim-original:
	@test -f rtl/original.patch || { echo "sim-original: rtl/original.patch is missing"; exit 1; }
	@rm -rf build/original && mkdir -p build/original && cp -r rtl build/original/rtl
	@cd build/original && patch -s -p1 < $(CURDIR)/rtl/original.patch
	@$(call bench_list,$(BENCH_DIR)/original.f,build/original/rtl)
	$(call bench_runs,$(BENCH_DIR)/original.f,$(BENCH_DIR)/original,)

# The resets run again from a random start state of the design's flops.
sim-random-start: BENCH_RUNS_LIST = $(BENCH_DIR)/random_start.txt
sim-random-start:
	@$(call bench_list,$(BENCH_DIR)/rtl.f,rtl)
	@echo "+test=resets +seed=3" > $(BENCH_DIR)/random_start.txt
	$(call bench_runs,$(BENCH_DIR)/rtl.f,$(BENCH_DIR)/random_start,$(SIM_RANDOM_START))

# ECO revision, patched in a copy
ECO_RTL = build/eco/rtl

# The copy is made afresh on every call, since it takes under a second.
eco-rtl:
	@rm -rf $(ECO_RTL) && mkdir -p $(dir $(ECO_RTL)) && cp -r rtl $(ECO_RTL)
	@cd $(dir $(ECO_RTL)) && patch -s -p1 < $(CURDIR)/eco/rtl.patch

# Early slot release with CTRL.ESR_EN set and cleared
sim-eco: BENCH_RUNS_LIST = $(ECO_RUNS)
sim-eco: eco-rtl
	@$(call bench_list,$(BENCH_DIR)/eco.f,$(ECO_RTL))
	$(call bench_runs,$(BENCH_DIR)/eco.f,$(BENCH_DIR)/eco,)

# Every run on the ECO revision, with CTRL.ESR_EN clear unless the run writes it
sim-eco-all: BENCH_RUNS_LIST = $(BENCH_RUNS)
sim-eco-all: eco-rtl
	@$(call bench_list,$(BENCH_DIR)/eco.f,$(ECO_RTL))
	$(call bench_runs,$(BENCH_DIR)/eco.f,$(BENCH_DIR)/eco_all,+eco=1)

# The comparison must fail when the model is perturbed.
sim-selfcheck:
	@$(call bench_list,$(BENCH_DIR)/rtl.f,rtl)
	@mkdir -p $(BENCH_DIR)/selfcheck
	@timeout 600 $(SIM_BENCH) -f $(BENCH_DIR)/rtl.f $(SIM_BENCH_TOP) $(SIM_BENCH_SEED) +test=idle_fill +break_model=1 +period_ns=8 \
		> $(BENCH_DIR)/selfcheck/break_model.log 2>&1; \
	if grep -q '^MISMATCH cpu._rsp_data' $(BENCH_DIR)/selfcheck/break_model.log && grep -q '^BENCH FAIL' $(BENCH_DIR)/selfcheck/break_model.log; then \
		echo "PASS the perturbed model is caught"; \
	else \
		echo "FAIL the perturbed model went unnoticed"; exit 1; \
	fi

# The LRU walk must pass on the RTL and fail on a copy in which bit 2 of set 38's pseudo-LRU
# is stuck at 1.
LRU_BROKEN_RTL = $(BENCH_DIR)/lru_selfcheck/rtl

sim-lru-selfcheck:
	@rm -rf $(LRU_BROKEN_RTL) && mkdir -p $(LRU_BROKEN_RTL) && cp rtl/*.v $(LRU_BROKEN_RTL)
	@sed -i -e "s/^\( *\)reg \[2:0\] bits_q;/\1reg [2:0] bits_stored;\n\1wire [2:0] bits_q = bits_stored | (set == 38 ? 3'b100 : 3'b000);/" \
		-e 's/bits_q <= /bits_stored <= /' $(LRU_BROKEN_RTL)/l2c_tag_pipe.v
	@test $$(grep -c 'bits_stored' $(LRU_BROKEN_RTL)/l2c_tag_pipe.v) -eq 4 || { echo "FAIL the stuck LRU bit was not applied"; exit 1; }
	@$(call bench_list,$(BENCH_DIR)/rtl.f,rtl)
	@$(call bench_list,$(BENCH_DIR)/lru_selfcheck.f,$(LRU_BROKEN_RTL))
	@log=$(BENCH_DIR)/lru_selfcheck/original.log; \
	timeout 600 $(SIM_BENCH) -f $(BENCH_DIR)/rtl.f $(SIM_BENCH_TOP) $(SIM_BENCH_SEED) +test=lru +period_ns=8 > $$log 2>&1; \
	if [ "$$(grep -v '^ *$$' $$log | tail -1)" != "BENCH PASS" ]; then \
		echo "FAIL the LRU run fails on the RTL, log $$log"; exit 1; \
	fi
	@log=$(BENCH_DIR)/lru_selfcheck/stuck.log; \
	timeout 600 $(SIM_BENCH) -f $(BENCH_DIR)/lru_selfcheck.f $(SIM_BENCH_TOP) $(SIM_BENCH_SEED) +test=lru +period_ns=8 > $$log 2>&1; \
	if grep -q '^BENCH ERROR .*reads of the newest lines missed' $$log && grep -q '^MISMATCH mc_rd_valid' $$log && grep -q '^BENCH FAIL' $$log; then \
		echo "PASS the stuck LRU bit of set 38 is caught"; \
	else \
		echo "FAIL the stuck LRU bit of set 38 went unnoticed, log $$log"; exit 1; \
	fi

# $(1) file list, $(2) build folder; one line per run, then the totals
define verilator_runs
	@sed -i 's/^$(SIM_LIBRARY) /-v /g' $(1)
	$(VERILATOR_BENCH) -Mdir $(2) -f $(1) > $(2)_build.log 2>&1
	@passed=0; failed=0; \
	while read -r args; do \
		case "$$args" in ''|'#'*) continue ;; esac; \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		log=$(2)/$$name.log; \
		timeout 600 $(2)/Vpyroxene_l2c_tb $$args +period_ns=8 > $$log 2>&1; \
		if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); echo "PASS $$name"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$name (log $$log)"; \
		fi; \
	done < $(BENCH_RUNS_LIST); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

sim-verilator: BENCH_RUNS_LIST = $(BENCH_RUNS)
sim-verilator:
	@$(call bench_list,$(BENCH_DIR)/verilator.f,rtl)
	$(call verilator_runs,$(BENCH_DIR)/verilator.f,$(BENCH_DIR)/verilator)

sim-eco-verilator: BENCH_RUNS_LIST = $(ECO_RUNS)
sim-eco-verilator: eco-rtl
	@$(call bench_list,$(BENCH_DIR)/verilator_eco.f,$(ECO_RTL))
	$(call verilator_runs,$(BENCH_DIR)/verilator_eco.f,$(BENCH_DIR)/verilator_eco)
