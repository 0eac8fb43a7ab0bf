# Constraints of one level in one mode as the timer reads them on the final layout, with every variable, loop and
# clock arrival resolved, so that they stand without the project's Tcl

set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
source flow/$level/config.tcl
source flow/common/kit.tcl

read_kit_libs slow
if {$level eq "top"} {
    read_liberty $views/clu_part_${mode}_slow.lib
}
read_db $::env(VIEW_DB)
set_kit_parasitics $signal_layers
read_spef $::env(VIEW_SPEF)

# Port delays count from the registers' mean clock arrival on the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(VIEW_OUT)
