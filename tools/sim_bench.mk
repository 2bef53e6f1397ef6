# Simulator commands for the testbench runs

SIM_FLAGS ?=
SIM_BENCH = $(SIM) sim $(SIM_FLAGS)
SIM_BENCH_TOP = --top pyroxene_l2c_tb
SIM_BENCH_SEED = --seed 1
SIM_RANDOM_START = --two-state=random:7 --two-state-module pyroxene_l2c
SIM_LIBRARY = -v

# Sign-off builds the bench in Verilator, so we keep a build of our own in step with it.
VERILATOR = verilator
VERILATOR_BENCH = $(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module pyroxene_l2c_tb

# Gate-level runs of the routed netlist, from X and without the cells' timing
SIM_GATE_FLAGS = -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4
SIM_GATE_RUN = $(SIM) sim $(SIM_GATE_FLAGS) -f
SIM_SCAN_TOP = --top scan_shift_tb
SIM_RESET_X_TOP = --top reset_x_tb
SIM_STREAM_TOP = --top l2c_stream_tb
