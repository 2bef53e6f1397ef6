name,figure,value
pyroxene_l2c,bench_burst_stall_cycles,0
pyroxene_l2c,bench_core_op_interval_cycles,24
pyroxene_l2c,cell_area_um2,1.76631e+06
pyroxene_l2c,core_area_um2,5.50929e+06
pyroxene_l2c,die_area_um2,5.61358e+06
pyroxene_l2c,excepted_endpoints,36738
pyroxene_l2c,exceptions,9
pyroxene_l2c,hold_slack_ns,0.103888
pyroxene_l2c,max_delays_ns,8
pyroxene_l2c,period_ns,8
pyroxene_l2c,power_mw,61.9332
pyroxene_l2c,setup_slack_ns,0.101921
pyroxene_l2c,synth_cells,56403
pyroxene_l2c,timed_endpoints,89990
pyroxene_l2c,wire_length_um,9.77047e+06
pyroxene_l2c_eco,bench_burst_stall_cycles,0
pyroxene_l2c_eco,bench_core_op_interval_cycles,24
pyroxene_l2c_eco,cell_area_um2,1.7674e+06
pyroxene_l2c_eco,core_area_um2,5.50929e+06
pyroxene_l2c_eco,die_area_um2,5.61358e+06
pyroxene_l2c_eco,eco_changed_cells,170
pyroxene_l2c_eco,eco_removed_cells,18
pyroxene_l2c_eco,eco_rerouted_nets,440
pyroxene_l2c_eco,excepted_endpoints,36758
pyroxene_l2c_eco,exceptions,9
pyroxene_l2c_eco,hold_slack_ns,0.103884
pyroxene_l2c_eco,max_delays_ns,8
pyroxene_l2c_eco,period_ns,8
pyroxene_l2c_eco,power_mw,62.0135
pyroxene_l2c_eco,setup_slack_ns,0.091865
pyroxene_l2c_eco,synth_cells,56402
pyroxene_l2c_eco,timed_endpoints,90018
pyroxene_l2c_eco,wire_length_um,9.78632e+06
pyroxene_l2c_lp,bench_burst_stall_cycles,0
pyroxene_l2c_lp,bench_core_op_interval_cycles,24
pyroxene_l2c_lp,cell_area_um2,1.67254e+06
pyroxene_l2c_lp,core_area_um2,5.50929e+06
pyroxene_l2c_lp,die_area_um2,5.61358e+06
pyroxene_l2c_lp,excepted_endpoints,37278
pyroxene_l2c_lp,exceptions,9
pyroxene_l2c_lp,hold_slack_ns,0.098691
pyroxene_l2c_lp,max_delays_ns,8
pyroxene_l2c_lp,period_ns,8
pyroxene_l2c_lp,power_mw,44.0494
pyroxene_l2c_lp,setup_slack_ns,0.15667
pyroxene_l2c_lp,synth_cells,49504
pyroxene_l2c_lp,timed_endpoints,90798
pyroxene_l2c_lp,wire_length_um,9.30533e+06
