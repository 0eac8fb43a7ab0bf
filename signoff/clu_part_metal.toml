# Enns-CLU link-group partition: the metal-only fix of release 1.3.1 on release 1.3's routed ECO partition
include = ["signoff/clu_part.limits.toml"]
design = "eco/metal_clu_part.json"

[[mode]]
name = "func"
sdc = ["constraints/clu_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clu_part_shift.sdc"]

# Every port meets a flop inside, so each side of a hop between the top and a partition gets half the period.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The top's SRAMs, which the top's bench needs when it tests the partition in place
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the cfg_ bus carries 16 bits for every register, and the partition's registers hold at most 5 (a counter clear ignores its data)"

[[allow]]
what = "unread_input"
names = ["evt_seq"]
reason = "the reader serves evt_go commands strictly in order, so the sequence number only confirms that order in simulation"

# The RTL has no scan. The layout swaps every flop for its scan twin and stitches the chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

[files]
synth = "build/metal/clu_part/synth/clu_part.v"
def = "build/metal/clu_part/clu_part.def"
gds = "build/metal/clu_part/clu_part.gds"

# The start is release 1.3's final ECO partition as make builds it. Only metal and via layers may change: the
# changed nets are routed again whole, and some of them ran on Metal4 and Metal5, so the layers that stay as release
# 1.3 left them are those above the partition's signal layers.
[frozen]
start = "build/eco/clu_part/clu_part.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The fix's own targets: spare cells only, and release 1.3's workload with a dead link masked
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "bench_masked_uplink_clusters_per_cycle"
min = 1.87

[[goal]]
figure = "bench_masked_live_link_drops"
max = 0

# At this size the kit's extra rules run on one core for over an hour, as at a release.
[decks]
extra_rules = false
