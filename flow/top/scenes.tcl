# Timing sessions after the tree: both modes at both corners, the partitions by their own views

source flow/common/scan.tcl

# Each mode reads the partition's timing view of that mode.
proc read_top_corners {corners} {
    global views kit_corner_files top_scene_files
    read_kit_corners $corners
    foreach corner $corners {
        foreach mode {func shift} {
            read_liberty $views/clu_part_${mode}_$corner.lib
            set top_scene_files($mode,$corner) [concat $kit_corner_files($corner) $views/clu_part_${mode}_$corner.lib]
        }
    }
}

proc define_top_scenes {corners {extracted 0}} {
    global top_scene_files
    foreach mode {func shift} {
        foreach corner $corners {
            set parasitics [expr {$extracted ? [list -spef $corner] : {}}]
            define_scene ${mode}_$corner -mode $mode -liberty $top_scene_files($mode,$corner) {*}$parasitics
        }
    }
}

proc load_top_scenes {{spef_prefix ""}} {
    global sdc_func sdc_shift signal_layers
    set ::clock_tree_built 1
    read_sdc -mode func $sdc_func
    read_sdc -mode shift $sdc_shift
    if {$spef_prefix ne ""} {
        read_corner_parasitics $spef_prefix {slow fast}
    }
    define_top_scenes {slow fast} [expr {$spef_prefix ne ""}]
    set_kit_parasitics $signal_layers
}

proc report_stage_timing {stage} {
    global build
    file mkdir $build/reports
    set report $build/reports/${stage}_timing.rpt

    set summary {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        lappend summary [format "%s setup %.3f (%.1f) hold %.3f (%.1f)" $name $setup $setup_tns $hold $hold_tns]
    }

    report_design_area > $report
    foreach scene [sta::scenes] {
        set name [$scene name]
        set handle [open $report a]
        puts $handle "\n$name"
        close $handle
        report_clock_latency -scenes $name -digits 3 >> $report
        report_checks -path_delay max -scenes $name -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
        report_checks -path_delay min -scenes $name -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
    }
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
    report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    set scan_enable [scan_enable_summary]
    set handle [open $report a]
    puts $handle "\n$scan_enable"
    close $handle

    puts "timing: $stage [join $summary {, }] ns (TNS in brackets)"
    puts $scan_enable
}
