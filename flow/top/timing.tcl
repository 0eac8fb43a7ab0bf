# Placed timing at the slow and fast corners, ideal clocks, functional mode

source flow/top/config.tcl
source flow/common/kit.tcl
source flow/common/scan.tcl

define_corners slow fast
foreach corner {slow fast} {
    lassign $kit_corner($corner) cells sram
    read_liberty -corner $corner $kit_platform/lib/sg13g2_stdcell_$cells.lib
    foreach macro $kit_macros {
        read_liberty -corner $corner $kit_sram/lib/${macro}_$sram.lib
    }
    read_liberty -corner $corner $views/clu_part_$corner.lib
}
read_db $build/8_place_detail.odb
read_sdc $sdc_func
set_kit_parasitics $signal_layers
estimate_parasitics -placement

file mkdir $build/reports
set report $build/reports/place_timing.rpt
report_design_area > $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -corner slow -path_delay max -group_path_count 1 -format end -digits 3 >> $report
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set scan_enable [scan_enable_summary]
set handle [open $report a]
puts $handle "\n$scan_enable"
close $handle

# Setup binds at the slow corner and hold at the fast one, so the worst over both corners is each one's.
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "timing: WNS %.3f ns, TNS %.1f ns, hold %.3f ns" $wns $tns $hold]
puts $scan_enable

# The partition's view asks for its reset input long before the clock edge, which no top wire can meet,
# so the worst of the top's other ends is given apart.
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [$path pin]]
    if {![string match u_part*/rst_n $end]} {
        puts [format "timing: without the partitions' rst_n, WNS %.3f ns at %s" [sta::time_sta_ui [$path slack]] $end]
        break
    }
}
