include = "signoff/ilf.limits.toml"
design = "design.json"
# 117,000 instances with 14 macros; the default time-outs suit smaller blocks
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/ilf/base/1_2_yosys.v"
odb = "$flow/results/asap7/ilf/base/6_final.odb"
gds = "$flow/results/asap7/ilf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilf_shift.sdc"]

# kit macros; the kit ships no model for fakeram7_128x64 and a fakeregfile
# model with other ports, so all four use the project's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Both bits are flops without reset whose next state is the constant 1 at every advance, so synthesis ties
# them high and they have no partner in the netlist.
[[retimed]]
registers = ["u_sao_window.lane_available[4]", "u_sao_window.lane_available[8]"]
reason = "lane_available[4] and [8] load the constant 1 and have no reset, so synthesis ties them high; what they feed (u_stats.group_hit[16:19] and [32:35]) rests on the random runs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops at the floorplan and the chains are stitched after global placement, so the synthesized netlist has neither; scan_out is tied low in the RTL until then"

# One DLLx1 a chain where it passes from the ring_clk flops to the clk flops. It is transparent while its clock
# is low, so the clk flop behind it takes the ring flop's value of the same edge.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latch between the ring_clk and clk parts of a chain"

[[allow]]
what = "unread_input"
names = ["side_data[60]", "side_data[61]", "side_data[62]", "side_data[63]"]
reason = "bits 63:60 are unused in all three side-information beats, and the source holds them at 0"

# Both resets are sampled by two flops of their own domain, which assert and release on a clock edge.
# In shift both resets are held inactive.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "rst_n and ring_rst_n are asynchronous inputs that each enter a two-stage synchronizer of their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_req"]
to = ["u_config_sync.u_cfg_req_sync.stage1"]
reason = "settings request of the four-phase handshake, ring_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.cfg_ack"]
to = ["u_ring_node.u_cfg_ack_sync.stage1"]
reason = "settings acknowledge, clk to ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.cfg_refresh"]
to = ["u_ring_node.u_cfg_refresh_sync.stage1"]
reason = "fresh-copy request after a core reset, clk to ring_clk; a level that holds until the copy arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.status_req"]
to = ["u_ring_node.u_status_req_sync.stage1"]
reason = "status request of the four-phase handshake, clk to ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.status_ack"]
to = ["u_config_sync.u_status_ack_sync.stage1"]
reason = "status acknowledge, ring_clk to clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_lambda_luma", "u_ring_node.cfg_lambda_chroma", "u_ring_node.cfg_sao_enable"]
to = ["u_config_sync.lambda_luma", "u_config_sync.lambda_chroma", "u_config_sync.sao_enable"]
reason = "held settings words, still while cfg_req is high; the core copies them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_ctu_count", "u_config_sync.held_error"]
to = ["u_ring_node.status_count", "u_ring_node.status_error"]
reason = "held status words, still while status_req is high; the ring copies them only on the synchronized request"

# views committed for the chip (make handoff writes them from the final database)
[[rebuilt]]
committed = "views/ilf.lef"
built = "build/handoff/ilf.lef"

[[rebuilt]]
committed = "views/ilf_func_*.lib"
built = "build/handoff/ilf_func_*.lib"
