# Fill cells, supply connections, the finished database with its DEF, netlist and SPEF for the ECO stage

source flow/top/config.tcl
source flow/common/kit.tcl
source flow/top/scenes.tcl

read_top_corners {slow fast}
read_db $build/12_route_detail.odb
load_top_scenes

# Plain fill only. The kit's decap cells break the Metal1 spacing rule M1.b once routed.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's patches are lost once the layout is extracted, so every layout file is written before.
write_db $build/13_finish.odb
write_def $build/13_finish.def
write_verilog -remove_cells $fill_cells $build/13_finish.v

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/13_finish.spef
read_spef $build/13_finish.spef
report_stage_timing 13_finish
