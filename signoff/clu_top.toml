# Enns-CLU top level: the implementation
include = "signoff/clu_top.limits.toml"
design = "design.json"
# The four partitions make the flat layout about 300,000 cells, so the tools get three times their usual time.
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/clu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clu_top_shift.sdc"]

# SRAMs of the top, and the fragment buffers inside the partitions
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The link-group partition, hardened once and placed four times
[[macro]]
name = "clu_part"
lef = "build/clu_part/views/clu_part.lef"
gds = "build/clu_part/clu_part.gds"
lib = { slow = "build/clu_part/views/clu_part_slow.lib", typical = "build/clu_part/views/clu_part_typ.lib", fast = "build/clu_part/views/clu_part_fast.lib" }

[[timing.offset]]
name = ["u_out_fifo.up_valid*", "u_out_fifo.up_data*"]
reason = "the uplink output flops take clk from the pin through a branch of their own, ahead of the tree, so that the 65% output budget holds with the clock insertion counted"

# The APB block reads only what its registers hold: word addresses, 16-bit data, and psel to start an access.
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
    "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
    "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
    "apb_pwdata[31]"]
reason = "pready ends an access that psel starts, registers are word-aligned and no register has bits above 15"

# Resets and the APB handshake between pclk and clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.stage"]
reason = "the asynchronous core reset, released through a 2-flop synchronizer, clears every clk register at once"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core_pclk.stage"]
reason = "the core reset as the APB side reads it, released through a 2-flop synchronizer; its assertion is taken as data only by u_apb.refuse and u_apb.core_in_reset, each alone, which the stall and reset bench checks"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_reset_apb.stage"]
reason = "the asynchronous APB reset, released through a 2-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack"]
reason = "request and acknowledge levels of the APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write", "u_apb.hold_wdata", "u_apb.hold_addr", "u_apb.answer_error", "u_apb.answer_rdata"]
reason = "held while the request or the acknowledge is up, and captured after its synchronizer"

# The RTL has no scan. The layout swaps every top flop for its scan twin and stitches chains 32 to 35.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# Release 1.4's power target, 15% below release 1.3.1's on the same workload
[[goal]]
figure = "power_mw"
max = 158.3

# Release 1.3's targets for the workload with a dead link masked
[[goal]]
figure = "bench_masked_uplink_clusters_per_cycle"
min = 1.87

[[goal]]
figure = "bench_masked_live_link_drops"
max = 0

[files]
synth = "build/clu_top/synth/clu_top.v"
def = "build/clu_top/clu_top.def"
gds = "build/clu_top/clu_top.gds"

# At this size the kit's extra rules run on one core for well over an hour, as at a release.
[decks]
extra_rules = false
