# Timing ECO on the finished top: setup and hold repair with incremental routing

source flow/top/config.tcl
source flow/common/kit.tcl
source flow/common/hooks.tcl
source flow/common/eco.tcl
source flow/common/extract.tcl
source flow/top/scenes.tcl

read_top_corners {slow fast}
read_db $build/13_finish.odb
load_top_scenes $build/13_finish
report_stage_timing 14_eco_before

set shortfalls [eco_shortfalls $setup_margin $eco_hold_margin]
set port_ends [dict size [eco_port_hold_ends $eco_port_hold_margin]]
if {$port_ends > 0} {
    lappend shortfalls [format "input port hold on %d ends under %.3f" $port_ends $eco_port_hold_margin]
}
if {$shortfalls eq ""} {
    puts [format "eco: nothing to fix, every scene meets setup by %.3f ns and hold by %.3f ns;\
        the finish stage's files are kept" $setup_margin $eco_hold_margin]
    eco_keep $build/13_finish $build/14_eco $build/clu_top
} else {
    puts "eco: to fix [join $shortfalls {, }] ns"
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    eco_repair $setup_margin $eco_hold_margin $eco_hold_cell $shortfalls $eco_port_hold_margin

    lassign [split $detail_layers -] bottom top
    file mkdir $build/reports
    eco_route $bottom $top $build/reports/eco_drc.rpt
    puts "antenna: [check_antennas -report_file $build/reports/antenna_eco.rpt] violations after the ECO"

    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    write_db $build/14_eco.odb
    write_def $build/clu_top.def
    write_verilog -remove_cells $fill_cells $build/clu_top.v
}
