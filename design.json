{
  "top": "pyroxene_l2c",
  "files": [
    "rtl/l2c_secded_enc.v",
    "rtl/l2c_secded_dec.v",
    "rtl/l2c_sram_64x64.v",
    "rtl/l2c_sram_256x64.v",
    "rtl/l2c_sram_512x64.v",
    "rtl/l2c_sram_512x16.v",
    "rtl/l2c_clock_gate.v",
    "rtl/l2c_sync2.v",
    "rtl/l2c_reset_sync.v",
    "rtl/l2c_handshake_stream.v",
    "rtl/l2c_flip_mask.v",
    "rtl/l2c_pass_through.v",
    "rtl/l2c_regs.v",
    "rtl/l2c_err_count.v",
    "rtl/l2c_core_port.v",
    "rtl/l2c_slot_seq.v",
    "rtl/l2c_op_ctl.v",
    "rtl/l2c_bcast.v",
    "rtl/l2c_tag_pipe.v",
    "rtl/l2c_miss.v",
    "rtl/l2c_write_queue.v",
    "rtl/l2c_bank.v",
    "rtl/pyroxene_l2c.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "fab_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pyroxene_l2c_tb",
    "files": ["model/l2c_model.sv", "tb/l2c_tb_pkg.sv", "tb/l2c_core_agent.sv", "tb/l2c_memory_agent.sv", "tb/l2c_ahb_master.sv", "tb/pyroxene_l2c_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=collisions", "+test=errors", "+test=timeouts", "+test=resets", "+test=registers", "+test=idle_fill", "+test=entries", "+test=fetches", "+test=sets"]
  },
  "spec": "doc/plan.rst",
  "model": "model/l2c_model.sv",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_core_op_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
