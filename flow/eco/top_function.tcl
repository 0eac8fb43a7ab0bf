# Functional ECO on the finished top: new cones and spares, incremental routing, fill
#
# The partitions are read by the views in PART_VIEW_DIR, those of the ECO partition. The result is written under
# the finish stage's names (13_finish.odb with its DEF, netlist and SPEF files), so that the flow's own timing ECO
# stage and extraction take it from there.

source flow/top/config.tcl
source flow/common/kit.tcl
source flow/common/eco.tcl
source flow/common/extract.tcl
source flow/top/scenes.tcl
source flow/eco/function.tcl
source flow/eco/config.tcl

read_top_corners {slow fast}
read_db $::env(ECO_BASE_DB)
load_top_scenes
set block [ord::get_db_block]
set start [eco_cells $block]

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set base [dict create]
foreach inst [$block getInsts] {
    dict set base [$inst getName] 1
}

global_route -start_incremental

# Cones and the sweep
source $::env(ECO_EDITS)
lassign [eco_function] added removed copied
set swept 0
dict for {master count} $removed {
    incr swept $count
}
puts "eco: $added cells added for the function, $swept removed ([join [lsort -stride 2 [concat {*}$removed]] {, }]),\
    $copied loads moved to a nearer buffered copy"

# Spares while the rows are open
set spares [eco_spares $top_spare_groups $spare_cells $spare_tie_fanout]
foreach name $spares {
    foreach iterm [[$block findInst $name] getITerms] {
        eco_touch [$iterm getNet]
    }
}

# The copied logic comes as synthesis wrote it, so it is repaired on placement estimates, with the start held.
eco_lock $base
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
eco_release
check_placement -verbose
eco_clear_wires $start
global_route -end_incremental -allow_congestion -congestion_iterations 100

lassign [split $detail_layers -] bottom top
file mkdir $build/reports
eco_route $bottom $top $build/reports/function_drc.rpt

# Antennas on the new and rerouted nets
set antennas [check_antennas -report_file $build/reports/antenna_function.rpt]
if {$antennas > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    eco_route $bottom $top $build/reports/function_drc.rpt
    set antennas [check_antennas -report_file $build/reports/antenna_function.rpt]
}
puts "antenna: $antennas violations after the functional ECO"

filler_placement $fill_cells
global_connect
check_placement -verbose
eco_compare $start $spares

# The router's patches are lost once the layout is extracted, so every layout file is written before.
write_db $build/13_finish.odb
write_def $build/13_finish.def
write_verilog -remove_cells $fill_cells $build/13_finish.v
extract_corners $build/13_finish
