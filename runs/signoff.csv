name,figure,value
clu_part,bench_link_clusters_per_cycle,0.5
clu_part,bench_uplink_clusters_per_cycle,1.9794
clu_part,cell_area_um2,1.50262e+06
clu_part,core_area_um2,2.76659e+06
clu_part,die_area_um2,2.80304e+06
clu_part,excepted_endpoints,0
clu_part,exceptions,5
clu_part,hold_slack_ns,0.045073
clu_part,period_ns,6.25
clu_part,power_mw,42.6128
clu_part,setup_slack_ns,0.348903
clu_part,synth_cells,61687
clu_part,timed_endpoints,73478
clu_part,wire_length_um,4.77148e+06
clu_top,bench_link_clusters_per_cycle,0.5
clu_top,bench_uplink_clusters_per_cycle,1.9794
clu_top,cell_area_um2,471675
clu_top,core_area_um2,1.22835e+07
clu_top,die_area_um2,1.23435e+07
clu_top,excepted_endpoints,268
clu_top,exceptions,26
clu_top,hold_slack_ns,0.050785
clu_top,max_delays_ns,6.25
clu_top,period_ns,6.25
clu_top,power_mw,207.424
clu_top,setup_slack_ns,0.166406
clu_top,synth_cells,12112
clu_top,timed_endpoints,22956
clu_top,wire_length_um,1.69219e+06
