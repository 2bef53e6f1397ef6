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
	sim-verilator sim-mend sim-mend-selfcheck

sim: BENCH_RUNS_LIST = $(BENCH_RUNS)
sim:
	@$(call bench_list,$(BENCH_DIR)/rtl.f,rtl)
	$(call bench_runs,$(BENCH_DIR)/rtl.f,$(BENCH_DIR)/rtl,)

ORIGINAL_DIR = build/original

sim-original: BENCH_RUNS_LIST = $(BENCH_RUNS)
sim-original:
	@test -f rtl/original.patch || { echo "sim-original: rtl/original.patch is missing"; exit 1; }
	@rm -rf $(ORIGINAL_DIR) && mkdir -p $(ORIGINAL_DIR) && cp -r rtl $(ORIGINAL_DIR)/rtl
	@cd $(ORIGINAL_DIR) && patch -s -p1 < $(CURDIR)/rtl/original.patch
	@$(call bench_list,$(BENCH_DIR)/original.f,$(ORIGINAL_DIR)/rtl)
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

# Fill beside another core's invalidates, and the status crossing through core resets
# Both tests run on a copy of every level's RTL, eight runs. The self-check takes the mends out of
# fresh copies with mend/rtl.patch (mend/lp.patch on the derivative), and then every run must fail.
MEND_DIR = $(BENCH_DIR)/mend
MEND_SELFCHECK_DIR = $(BENCH_DIR)/mend_selfcheck
MEND_LEVELS = frozen original eco lp
STREAM_FILES = l2c_handshake_stream.v l2c_sync2.v l2c_clock_gate.v

# $(1) folder, holding one RTL copy for each level
define level_copies
	@rm -rf $(1) && mkdir -p $(addprefix $(1)/,$(MEND_LEVELS))
	@for level in $(MEND_LEVELS); do cp -r rtl $(1)/$$level/rtl; done
	@cd $(1)/original && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/rtl/original.patch
	@cd $(1)/eco && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	@cd $(1)/lp && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch && \
		patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/lp/rtl.patch
endef

# $(1) folder of the copies; the derivative's stream has a gated holding register
define mend_lists
	@for level in $(MEND_LEVELS); do \
		{ echo -DFUNCTIONAL; ls $(1)/$$level/rtl/*.v; for f in $(BENCH_MODELS); do echo $$f; done; \
		  echo "$(BENCH_CELLS)"; for f in $(BENCH_SOURCES); do echo $$f; done; } > $(1)/$$level.f; \
	done
	@for level in $(MEND_LEVELS); do \
		{ echo -DFUNCTIONAL; if [ $$level = lp ]; then echo -DHOLD_CLOCK_GATE; fi; \
		  for f in $(STREAM_FILES); do echo $(1)/$$level/rtl/$$f; done; \
		  echo "$(BENCH_CELLS)"; echo tb/l2c_stream_tb.sv; } > $(1)/$$level.stream.f; \
	done
endef

# $(1) folder of the copies, $(2) the outcome that each run must have (pass or fail)
# A run that ends before its summary line is neither, so a crash never passes the self-check.
define mend_runs
	@counted=0; missed=0; \
	for run in $(foreach level,$(MEND_LEVELS),$(level):bench $(level):stream); do \
		level=$${run%:*}; \
		if [ $${run#*:} = bench ]; then \
			name="$$level fill_invalidates"; log=$(1)/$$level/fill_invalidates.log; \
			case $$level in eco|lp) extra=+eco=1 ;; *) extra= ;; esac; \
			timeout 600 $(SIM_BENCH) -f $(1)/$$level.f $(SIM_BENCH_TOP) $(SIM_BENCH_SEED) +test=fill_invalidates $$extra \
				+period_ns=8 > $$log 2>&1; \
			summary=$$(grep -h '^fill of line' $$log); \
		else \
			name="$$level stream"; log=$(1)/$$level/stream.log; \
			timeout 300 $(SIM_BENCH) -f $(1)/$$level.stream.f $(SIM_STREAM_TOP) $(SIM_BENCH_SEED) > $$log 2>&1; \
			summary=$$(grep -h ' resets, ' $$log); \
		fi; \
		if [ -z "$$summary" ]; then \
			outcome=incomplete; summary="no summary line"; \
		elif [ "$$(grep -v '^ *$$' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			outcome=pass; \
		else \
			outcome=fail; \
		fi; \
		if [ $$outcome = $(2) ]; then \
			counted=$$((counted + 1)); echo "PASS $$name: $$outcome, $$summary"; \
		else \
			missed=$$((missed + 1)); echo "FAIL $$name: $$outcome where $(2) was due, $$summary (log $$log)"; \
		fi; \
	done; \
	echo "$$counted as due, $$missed not"; \
	test $$missed -eq 0
endef

sim-mend:
	$(call level_copies,$(MEND_DIR))
	$(call mend_lists,$(MEND_DIR))
	$(call mend_runs,$(MEND_DIR),pass)

sim-mend-selfcheck:
	$(call level_copies,$(MEND_SELFCHECK_DIR))
	@for level in frozen original eco; do \
		(cd $(MEND_SELFCHECK_DIR)/$$level && patch -R -s -p1 --no-backup-if-mismatch < $(CURDIR)/mend/rtl.patch) || \
			{ echo "FAIL mend/rtl.patch does not come out of the $$level copy"; exit 1; }; \
	done
	@cd $(MEND_SELFCHECK_DIR)/lp && patch -R -s -p1 --no-backup-if-mismatch < $(CURDIR)/mend/lp.patch || \
		{ echo "FAIL mend/lp.patch does not come out of the derivative's copy"; exit 1; }
	$(call mend_lists,$(MEND_SELFCHECK_DIR))
	$(call mend_runs,$(MEND_SELFCHECK_DIR),fail)
