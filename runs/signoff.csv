name,figure,value
clu_part,bench_dead_event_latency_cycles,1249
clu_part,bench_dead_live_link_drops,0
clu_part,bench_dead_uplink_clusters_per_cycle,1.894
clu_part,bench_link_clusters_per_cycle,0.5
clu_part,bench_masked_event_latency_cycles,280
clu_part,bench_masked_live_link_drops,0
clu_part,bench_masked_uplink_clusters_per_cycle,1.8947
clu_part,bench_uplink_clusters_per_cycle,1.9794
clu_part,cell_area_um2,878961
clu_part,core_area_um2,1.85424e+06
clu_part,die_area_um2,1.88374e+06
clu_part,excepted_endpoints,0
clu_part,exceptions,5
clu_part,hold_slack_ns,0.056621
clu_part,period_ns,6.25
clu_part,power_mw,16.6129
clu_part,setup_slack_ns,0.20072
clu_part,synth_cells,39100
clu_part,timed_endpoints,40638
clu_part,wire_length_um,3.09675e+06
clu_part_eco,bench_dead_event_latency_cycles,1249
clu_part_eco,bench_dead_live_link_drops,0
clu_part_eco,bench_dead_uplink_clusters_per_cycle,1.894
clu_part_eco,bench_link_clusters_per_cycle,0.5
clu_part_eco,bench_masked_event_latency_cycles,280
clu_part_eco,bench_masked_live_link_drops,0
clu_part_eco,bench_masked_uplink_clusters_per_cycle,1.8947
clu_part_eco,bench_uplink_clusters_per_cycle,1.9794
clu_part_eco,cell_area_um2,874089
clu_part_eco,core_area_um2,1.84151e+06
clu_part_eco,die_area_um2,1.87097e+06
clu_part_eco,excepted_endpoints,0
clu_part_eco,exceptions,5
clu_part_eco,hold_slack_ns,0.043131
clu_part_eco,period_ns,6.25
clu_part_eco,power_mw,38.0476
clu_part_eco,setup_slack_ns,0.242095
clu_part_eco,synth_cells,39646
clu_part_eco,timed_endpoints,40172
clu_part_eco,wire_length_um,3.10507e+06
clu_part_metal,bench_dead_event_latency_cycles,1249
clu_part_metal,bench_dead_live_link_drops,0
clu_part_metal,bench_dead_uplink_clusters_per_cycle,1.894
clu_part_metal,bench_link_clusters_per_cycle,0.5
clu_part_metal,bench_masked_event_latency_cycles,280
clu_part_metal,bench_masked_live_link_drops,0
clu_part_metal,bench_masked_uplink_clusters_per_cycle,1.8947
clu_part_metal,bench_uplink_clusters_per_cycle,1.9794
clu_part_metal,cell_area_um2,874089
clu_part_metal,core_area_um2,1.84151e+06
clu_part_metal,die_area_um2,1.87097e+06
clu_part_metal,excepted_endpoints,0
clu_part_metal,exceptions,5
clu_part_metal,hold_slack_ns,0.043136
clu_part_metal,period_ns,6.25
clu_part_metal,power_mw,38.0531
clu_part_metal,setup_slack_ns,0.242095
clu_part_metal,synth_cells,39707
clu_part_metal,timed_endpoints,40172
clu_part_metal,wire_length_um,3.10631e+06
clu_top,bench_dead_event_latency_cycles,1249
clu_top,bench_dead_live_link_drops,0
clu_top,bench_dead_uplink_clusters_per_cycle,1.894
clu_top,bench_link_clusters_per_cycle,0.5
clu_top,bench_masked_event_latency_cycles,280
clu_top,bench_masked_live_link_drops,0
clu_top,bench_masked_uplink_clusters_per_cycle,1.8947
clu_top,bench_uplink_clusters_per_cycle,1.9794
clu_top,cell_area_um2,509211
clu_top,core_area_um2,8.6702e+06
clu_top,die_area_um2,8.72065e+06
clu_top,excepted_endpoints,268
clu_top,exceptions,26
clu_top,hold_slack_ns,0.060041
clu_top,max_delays_ns,6.25
clu_top,period_ns,6.25
clu_top,power_mw,97.1976
clu_top,setup_slack_ns,0.232201
clu_top,synth_cells,13669
clu_top,timed_endpoints,25485
clu_top,wire_length_um,1.76285e+06
clu_top_eco,bench_dead_event_latency_cycles,1249
clu_top_eco,bench_dead_live_link_drops,0
clu_top_eco,bench_dead_uplink_clusters_per_cycle,1.894
clu_top_eco,bench_link_clusters_per_cycle,0.5
clu_top_eco,bench_masked_event_latency_cycles,280
clu_top_eco,bench_masked_live_link_drops,0
clu_top_eco,bench_masked_uplink_clusters_per_cycle,1.8947
clu_top_eco,bench_uplink_clusters_per_cycle,1.9794
clu_top_eco,cell_area_um2,506089
clu_top_eco,core_area_um2,8.61761e+06
clu_top_eco,die_area_um2,8.66791e+06
clu_top_eco,excepted_endpoints,268
clu_top_eco,exceptions,26
clu_top_eco,hold_slack_ns,0.0604
clu_top_eco,max_delays_ns,6.25
clu_top_eco,period_ns,6.25
clu_top_eco,power_mw,186.27
clu_top_eco,setup_slack_ns,0.430746
clu_top_eco,synth_cells,13727
clu_top_eco,timed_endpoints,25335
clu_top_eco,wire_length_um,1.69651e+06
clu_top_metal,bench_dead_event_latency_cycles,1249
clu_top_metal,bench_dead_live_link_drops,0
clu_top_metal,bench_dead_uplink_clusters_per_cycle,1.894
clu_top_metal,bench_link_clusters_per_cycle,0.5
clu_top_metal,bench_masked_event_latency_cycles,280
clu_top_metal,bench_masked_live_link_drops,0
clu_top_metal,bench_masked_uplink_clusters_per_cycle,1.8947
clu_top_metal,bench_uplink_clusters_per_cycle,1.9794
clu_top_metal,cell_area_um2,506089
clu_top_metal,core_area_um2,8.61761e+06
clu_top_metal,die_area_um2,8.66791e+06
clu_top_metal,excepted_endpoints,268
clu_top_metal,exceptions,26
clu_top_metal,hold_slack_ns,0.0604
clu_top_metal,max_delays_ns,6.25
clu_top_metal,period_ns,6.25
clu_top_metal,power_mw,186.294
clu_top_metal,setup_slack_ns,0.43077
clu_top_metal,synth_cells,13757
clu_top_metal,timed_endpoints,25335
clu_top_metal,wire_length_um,1.69769e+06
