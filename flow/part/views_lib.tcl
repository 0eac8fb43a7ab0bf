# Timing view of the partition at one corner (VIEW_CORNER: slow, typ or fast) from one view SDC (VIEW_SDC), as VIEW_NAME

source flow/part/config.tcl
source flow/common/kit.tcl

set corner $::env(VIEW_CORNER)
read_kit_libs $corner
read_db $::env(VIEW_DB)

# A routed partition is timed on the final stage's extracted wires and its built tree, a placed one on estimates
# and ideal clocks.
set routed [expr {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"}]
set ::clock_tree_built $routed
read_sdc $::env(VIEW_SDC)
set_kit_parasitics $signal_layers
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name $::env(VIEW_NAME) -cell_name clu_part $build/views/$::env(VIEW_NAME).lib
