# Timing model of the die in one mode at one corner, with the partitions by their own views of that mode

source flow/top/config.tcl
source flow/common/kit.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
read_kit_libs $corner
read_liberty $views/clu_part_${mode}_$corner.lib
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc $build/views/clu_top_${mode}_view.sdc
set_kit_parasitics $signal_layers
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name clu_top_${mode}_$corner -cell_name clu_top $build/views/clu_top_${mode}_$corner.lib
