# Layout constraints: the functional clocks with both test controls left free

# core_clk
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# No case analysis here: with scan_en and test_mode free, one placement and repair also
# meets the shift paths and the resets' direct path to the flops, which the shift mode times.

source constraints/ports.sdc
