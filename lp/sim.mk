# Testbench runs on the low-power level
LP_RTL = $(LP_BUILD)/rtl

.PHONY: lp-rtl sim-lp sim-lp-all sim-lp-verilator

# The ECO revision's RTL with the power patch on top, copied afresh on every call
lp-rtl:
	@rm -rf $(LP_RTL) && mkdir -p $(dir $(LP_RTL)) && cp -r rtl $(LP_RTL)
	@cd $(dir $(LP_RTL)) && patch -s -p1 < $(CURDIR)/eco/rtl.patch && patch -s -p1 < $(CURDIR)/lp/rtl.patch

# Early slot release with CTRL.ESR_EN set and cleared
sim-lp: BENCH_RUNS_LIST = $(ECO_RUNS)
sim-lp: lp-rtl
	@$(call bench_list,$(BENCH_DIR)/lp.f,$(LP_RTL))
	$(call bench_runs,$(BENCH_DIR)/lp.f,$(BENCH_DIR)/lp,)

# Every run, with CTRL.ESR_EN clear unless the run writes it
sim-lp-all: BENCH_RUNS_LIST = $(BENCH_RUNS)
sim-lp-all: lp-rtl
	@$(call bench_list,$(BENCH_DIR)/lp.f,$(LP_RTL))
	$(call bench_runs,$(BENCH_DIR)/lp.f,$(BENCH_DIR)/lp_all,+eco=1)

sim-lp-verilator: BENCH_RUNS_LIST = $(ECO_RUNS)
sim-lp-verilator: lp-rtl
	@$(call bench_list,$(BENCH_DIR)/verilator_lp.f,$(LP_RTL))
	$(call verilator_runs,$(BENCH_DIR)/verilator_lp.f,$(BENCH_DIR)/verilator_lp)
