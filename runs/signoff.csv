name,figure,value
clu_part,bench_link_clusters_per_cycle,0.5
clu_part,bench_uplink_clusters_per_cycle,1.9794
clu_part,cell_area_um2,1.34952e+06
clu_part,core_area_um2,2.54219e+06
clu_part,die_area_um2,2.57704e+06
clu_part,excepted_endpoints,0
clu_part,exceptions,5
clu_part,hold_slack_ns,0.058059
clu_part,period_ns,6.25
clu_part,power_mw,36.5939
clu_part,setup_slack_ns,0.237824
clu_part,synth_cells,57652
clu_part,timed_endpoints,64154
clu_part,wire_length_um,4.34823e+06
clu_top,bench_link_clusters_per_cycle,0.5
clu_top,bench_uplink_clusters_per_cycle,1.9794
clu_top,cell_area_um2,506490
clu_top,core_area_um2,1.14415e+07
clu_top,die_area_um2,1.14994e+07
clu_top,excepted_endpoints,268
clu_top,exceptions,26
clu_top,hold_slack_ns,0.088074
clu_top,max_delays_ns,6.25
clu_top,period_ns,6.25
clu_top,power_mw,183.919
clu_top,setup_slack_ns,0.403547
clu_top,synth_cells,13686
clu_top,timed_endpoints,25335
clu_top,wire_length_um,1.80082e+06
