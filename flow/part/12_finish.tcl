# Fill cells, supply connections, the finished database with its DEF, netlist and SPEF files for the ECO stage

source flow/part/config.tcl
source flow/common/kit.tcl
source flow/common/extract.tcl
source flow/part/scenes.tcl

read_kit_corners {slow fast}
read_db $build/11_route_detail.odb

# Plain fill only. The kit's decap cells break the Metal1 spacing rule M1.b once routed.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's patches are lost once the layout is extracted, so every layout file is written before.
write_db $build/12_finish.odb
write_def $build/12_finish.def
write_verilog -remove_cells $fill_cells $build/12_finish.v

extract_corners $build/12_finish
load_part_scenes $build/12_finish
report_stage_timing 12_finish
