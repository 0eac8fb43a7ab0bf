# Enns-CLU top level, link-mask ECO: the kit's extra DRC rules, run on their own
# (signoff run signoff/clu_top_eco_extra.toml --only decks --out DIR). The ECO configuration,
# signoff/clu_top_eco.toml, leaves them out; this file repeats it with only the name and [decks] changed.
name = "clu_top_eco-extra"
include = ["signoff/clu_top.limits.toml", "eco/clu_top_removed.toml"]
design = "eco/clu_top.json"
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
lef = "build/eco/clu_part/views/clu_part.lef"
gds = "build/eco/clu_part/clu_part.gds"
lib = { slow = "build/eco/clu_part/views/clu_part_slow.lib", typical = "build/eco/clu_part/views/clu_part_typ.lib", fast = "build/eco/clu_part/views/clu_part_fast.lib" }
report = "build/signoff_eco/clu_part/report.json"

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
to = ["u_reset_core.stage", "u_reset_core_pclk.stage"]
reason = "the asynchronous core reset, released through a 2-flop synchronizer in each clock"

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

[files]
synth = "build/eco/clu_top/synth/clu_top.v"
def = "build/eco/clu_top/clu_top.def"
gds = "build/eco/clu_top/clu_top.gds"

# The start is release 1.2.1's routed top as make builds it from the frozen sources.
[frozen]
start = "build/clu_top/clu_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The ECO's own targets, as at the partition
# At most 250 cells added: the APB decode's cones of about 110 cells, up to 100 cells of repair, and 2 spare
# groups of 18 cells (the specification, section "Link-mask ECO").
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "bench_masked_uplink_clusters_per_cycle"
min = 1.87

[[goal]]
figure = "bench_masked_live_link_drops"
max = 0

[decks]
extra_rules = true
