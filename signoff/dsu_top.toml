# Heather-DSU top level
include = ["signoff/dsu_top.limits.toml", "signoff/dsu_top.bumps.toml"]
design = "designs/dsu_top.json"

# Where each level's layout comes from: the flow's folders, or kept copies of
# earlier layouts (signoff run ... -D slice_build=FOLDER -D top_build=FOLDER)
[vars]
slice_build = "build/dsu_slice"
top_build = "build/dsu_top"

# SRAM macros, simulated by our own models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Scan flops and chains are added by the flow after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL passes scan_in straight to scan_out"

# Ports that the interface fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]", "l2_req_addr[4]"]
reason = "L2 requests are whole 32-byte beats, so bits 4:0 of the byte address are always zero (interface, L2 port)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word transfers are accepted, so the two low address bits carry nothing, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# Crossings between hclk and clk (specification, Register block)
[[crossing]]
scheme = "synchroniser"
from = ["commit_ack", "commit_req", "l2_link_up"]
reason = "the commit's four-phase handshake levels, and the core-in-reset level that the register block reads, each through two flip-flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage"]
reason = "rst_n is asynchronous at its port and enters the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["staging_data_base", "staging_clear_stencil", "staging_clear_depth", "staging_pitch", "staging_meta_base",
        "staging_layer_stride", "staging_width", "staging_layers", "staging_height", "staging_enable", "commit_slot"]
reason = "the staging descriptor and slot stay still from before commit_req rises until the commit is over, and the core copies them only on the synchronized request"

# Power virus window of the workload run
[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[files]
synth = "$top_build/synth/dsu_top.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsu_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dsu_top_bist.sdc"]

# The slice as a hardened block, from the slice flow's views
[[macro]]
name = "dsu_slice"
lef = "$slice_build/views/dsu_slice.lef"
gds = "$slice_build/final.gds"
lib = { slow = "$slice_build/views/dsu_slice_slow.lib", fast = "$slice_build/views/dsu_slice_fast.lib", typical = "$slice_build/views/dsu_slice_typical.lib" }

# Pads are the chip's: every port sees a modest buffer and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Test ports have no specified budget; they get half the core period in the
# at-speed modes, except scan_out, which the chip ignores there (the mode table
# of the integration notes): 100 ps outside still bounds its paths to one period
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4715]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# The AHB reset is released in step with hclk, so it has the AHB budget
[[timing.port]]
name = "hrst_n"
modes = ["func", "bist"]
input_ns = [0.0, 1.000]
