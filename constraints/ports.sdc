# Port budgets, crossings and derates shared by both modes

# Boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Core ports
set cpu_inputs [get_ports -filter "direction == input" {cpu*_req_* cpu*_inv_ack}]
set cpu_outputs [get_ports -filter "direction == output" {cpu*_req_ready cpu*_rsp_* cpu*_inv_valid cpu*_inv_addr*}]
set_input_delay {*}$core_outside -max 3.2 $cpu_inputs
set_input_delay {*}$core_outside -min 0.0 $cpu_inputs
set_output_delay {*}$core_outside -max 3.2 $cpu_outputs
set_output_delay {*}$core_outside -min 0.0 $cpu_outputs

# Memory controller
set mc_inputs [get_ports -filter "direction == input" mc_*]
set mc_outputs [get_ports -filter "direction == output" mc_*]
set_input_delay {*}$core_outside -max 3.6 $mc_inputs
set_input_delay {*}$core_outside -min 0.0 $mc_inputs
set_output_delay {*}$core_outside -max 3.6 $mc_outputs
set_output_delay {*}$core_outside -min 0.0 $mc_outputs

# AHB-Lite slave
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fab_outside -max 5.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 5.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# Pass-through
set pass_inputs [get_ports {ptw_req_in* pte_rsp_in*}]
set pass_outputs [get_ports {pte_req_out* ptw_rsp_out*}]
set_input_delay {*}$fab_outside -max 5.5 $pass_inputs
set_input_delay {*}$fab_outside -min 0.0 $pass_inputs
set_output_delay {*}$fab_outside -max 5.5 $pass_outputs
set_output_delay {*}$fab_outside -min 0.0 $pass_outputs

# Scan chains
# Chain 15 runs on fab_clk, the other fifteen on core_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 3.2 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.2 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fab_outside -max 5.0 [get_ports {scan_in[15]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab_outside -max 5.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[15]}]

# Scan enable
# It reaches the flops of both clocks, so it carries a delay on each.
set_input_delay {*}$core_outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$fab_outside -max 2.0 [get_ports scan_en] -add_delay
set_input_delay {*}$fab_outside -min 0.0 [get_ports scan_en] -add_delay

# Resets
# Both resets assert asynchronously and are released through synchronizers in their own domain,
# so the pins get a bound on their wire and tree instead of a clocked budget.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Clock-domain crossings
# core_clk and fab_clk are asynchronous. Every crossing lands on a two-flop synchronizer, and the
# bound of one core_clk period keeps its latency within the handshake's allowance.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
