# Enns-CLU link-group partition: the implementation
include = "signoff/clu_part.limits.toml"
design = "designs/clu_part.json"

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

# Release 1.4's power target, 15% below release 1.3.1's on the same workload
[[goal]]
figure = "power_mw"
max = 32.3

# Release 1.3's targets for the workload with a dead link masked
[[goal]]
figure = "bench_masked_uplink_clusters_per_cycle"
min = 1.87

[[goal]]
figure = "bench_masked_live_link_drops"
max = 0

[files]
synth = "build/clu_part/synth/clu_part.v"
def = "build/clu_part/clu_part.def"
gds = "build/clu_part/clu_part.gds"

# At this size the kit's extra rules run on one core for over an hour, as at a release.
[decks]
extra_rules = false
