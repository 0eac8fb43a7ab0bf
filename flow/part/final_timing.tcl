# Timing of the final partition on each corner's extraction, both modes at both corners

source flow/part/config.tcl
source flow/common/kit.tcl
source flow/common/extract.tcl
source flow/part/scenes.tcl

read_kit_corners {slow fast}
read_db $build/13_eco.odb
load_part_scenes $build/clu_part
report_stage_timing final
