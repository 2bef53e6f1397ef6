include = "signoff/pyroxene_l2c_lp.limits.toml"
design = "design_lp.json"

# The frozen revision's build, whose outline and pins the derivative keeps
[vars]
frozen = "build/pyroxene_l2c"

[files]
synth = "build/pyroxene_l2c_lp/synth/pyroxene_l2c.v"
def = "build/pyroxene_l2c_lp/filled/pyroxene_l2c.def"
gds = "build/pyroxene_l2c_lp/filled/pyroxene_l2c.gds"

[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports, and the functional budgets held in shift as well
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "cpu*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "mc_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "pt*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"

# The early-release runs, with CTRL.ESR_EN set and cleared, and a fill beside another core's invalidates
[[extra_bench]]
top = "pyroxene_l2c_tb"
files = ["model/l2c_model.sv", "tb/l2c_tb_pkg.sv", "tb/l2c_core_agent.sv", "tb/l2c_memory_agent.sv", "tb/l2c_ahb_master.sv", "tb/pyroxene_l2c_tb.sv"]
plusargs = ["+test=eco +eco=1", "+test=eco_same_word +eco=1", "+test=eco_full_queue +eco=1", "+test=eco_swap_store +eco=1", "+test=eco_off +eco=1", "+test=fill_invalidates +eco=1"]

# Structure
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the register slave has no wait states and no error response, so HRESP is always OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers take word accesses only, no register field lies above bit 21, and HTRANS[0] only tells SEQ from NONSEQ"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.stage1_q", "u_core_rst.stage2_q"]
modes = ["func"]
reason = "core reset pin, released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_rst.stage1_q", "u_fab_rst.stage2_q"]
modes = ["func"]
reason = "fabric reset pin, released through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.arm_q", "u_regs.core_acknowledge_q", "u_regs.u_status_stream.acknowledge_q", "u_regs.u_status_stream.request_q", "u_regs.u_status_stream.source_alive_q"]
reason = "request, acknowledge and alive levels of the injection and status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.esr_en_q"]
to = ["u_regs.u_esr_en_sync.stage1_q"]
reason = "CTRL.ESR_EN, a level written by software on the fabric side and read by the slot sequencer on the core side"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status_stream.hold_q"]
to = ["u_regs.rdata_q", "u_regs.u_status_stream.copy_q"]
reason = "status snapshot held by the core side until the synchronized request has been acknowledged, and through a core reset, which stops sampling"

[[crossing]]
scheme = "qualified"
from = ["u_regs.inject_fields_q"]
to = ["u_regs.core_fields_q"]
reason = "injection fields held by the fabric side while the arm request is raised"

# Release 1.0's slot
# The derivative replaces the frozen revision in the same place of the chip, so its die, core, ports,
# pin shapes and pin order must be release 1.0's. Its placement and clock tree are its own.
[frozen]
start = "$frozen/final/pyroxene_l2c.def"
keep = ["ports", "pins", "pin_order", "outline"]
