# Fill cells, supply connections, the finished database with its DEF, netlist and SPEF files for the ECO stage

source flow/top/config.tcl
source flow/common/kit.tcl
source flow/common/extract.tcl
source flow/top/scenes.tcl

read_top_corners {slow fast}
read_db $build/12_route_detail.odb

# Plain fill only. The kit's decap cells break the Metal1 spacing rule M1.b once routed.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's patches are lost once the layout is extracted, so every layout file is written before.
write_db $build/13_finish.odb
write_def $build/13_finish.def
write_verilog -remove_cells $fill_cells $build/13_finish.v

extract_corners $build/13_finish
load_top_scenes $build/13_finish
report_stage_timing 13_finish
