# Functional mode

# core_clk
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# Test mode is off in normal operation, so the resets reach the flops only through their synchronizers.
# scan_en must be 0 in this mode too, but timing leaves it without case analysis, which times the scan
# data inputs as well and lets the flow repair hold on them.
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
