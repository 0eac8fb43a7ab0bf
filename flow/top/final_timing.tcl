# Timing of the final top on each corner's extraction, both modes at both corners, the partitions by their views

source flow/top/config.tcl
source flow/common/kit.tcl
source flow/common/extract.tcl
source flow/top/scenes.tcl

read_top_corners {slow fast}
read_db $build/14_eco.odb
load_top_scenes $build/clu_top
report_stage_timing final
