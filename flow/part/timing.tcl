# Placed timing at the slow corner, ideal clocks, functional mode

source flow/part/config.tcl
source flow/common/kit.tcl
source flow/common/scan.tcl

read_kit_libs slow
read_db $build/8_place_detail.odb
read_sdc $sdc_func
set_kit_parasitics $signal_layers
estimate_parasitics -placement

file mkdir $build/reports
set report $build/reports/place_timing.rpt
report_design_area > $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set scan_enable [scan_enable_summary]
set handle [open $report a]
puts $handle "\n$scan_enable"
close $handle

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "timing: WNS %.3f ns, TNS %.1f ns, hold %.3f ns" $wns $tns $hold]
puts $scan_enable
