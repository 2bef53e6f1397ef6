include = "signoff/pyroxene_l2c_eco.limits.toml"
design = "design_eco.json"

# The frozen revision's build and the ECO's, which make eco writes from it
[vars]
frozen = "build/pyroxene_l2c"
eco = "build/pyroxene_l2c_eco"

[files]
synth = "$eco/synth/pyroxene_l2c.v"
def = "$eco/filled/pyroxene_l2c.def"
gds = "$eco/filled/pyroxene_l2c.gds"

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
reason = "scan chains are stitched by the layout flow after the first global placement, and the ECO joins its new flops to them"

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

# Frozen revision
# The ECO starts from the frozen revision's routed layout. Its clock tree, SRAMs and pins stay as
# they are, and placement holds every start cell in its place, the SRAMs among them. The list is
# that of the layout which make eco wrote in run e11, and must follow it when it changes.
[frozen]
start = "$frozen/final/pyroxene_l2c.def"
keep = ["clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
except = ["u_regs.esr_en_q*", "u_regs.u_esr_en_sync.stage1_q*", "u_regs.u_esr_en_sync.stage2_q*",
	"u_seq.release_q*", "_057072_", "_057073_", "_057086_", "_057087_", "_057088_", "_057089_",
	"_057092_", "_058255_", "_058259_", "_058260_", "_058264_", "_058265_", "_058269_", "_058270_",
	"_058274_", "_058275_", "load_slew66992", "rebuffer5832", "_053047_", "_053049_", "_057076_",
	"_074502_", "_074846_", "_074916_", "fanout63990", "rebuffer11033", "rebuffer12610", "rebuffer15531",
	"rebuffer15535", "rebuffer15539", "rebuffer15565", "rebuffer15570", "rebuffer15577", "rebuffer15584",
	"rebuffer15585", "rebuffer15594", "rebuffer15740", "rebuffer15745", "rebuffer15753", "rebuffer23102",
	"rebuffer27994", "rebuffer27995", "rebuffer34582", "remap36026", "remap36053", "remap41117",
	"remap41220"]
reason = """The four new flops join existing leaves of the clock tree. The 18 gates removed no longer reach a \
load once the new logic drives the changed sinks. The 29 frozen cells moved were legalized with the new cells: 27 that \
repair resized on nets shared with the new logic or on the worst paths through it, and two that a repair round moved \
although they end at their frozen size."""

# ECO size
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 300

[[goal]]
figure = "eco_removed_cells"
value = "cells_removed"

[[goal]]
figure = "eco_rerouted_nets"
value = "nets_rerouted"
