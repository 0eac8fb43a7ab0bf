# Port buffers, design and setup repair, and legal placement

source flow/part/config.tcl
source flow/common/kit.tcl
source flow/common/spares.tcl

read_kit_libs slow
read_db $build/7_scan_stitch.odb
read_sdc $sdc_func
set_kit_parasitics $signal_layers
estimate_parasitics -placement

buffer_ports -inputs -outputs

# The scan controls are constant in each mode, so they get no port buffer above, though they switch between modes.
foreach port {scan_en scan_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${port}_port -net_name ${port}_buffered
}
repair_design

# Buffer removal took apart the repeaters on the long east-west wires and the reset tree, and lost 3 ns.
repair_timing -setup -skip_buffer_removal

place_spares $spare_groups $spare_cells $spare_tie_fanout

detailed_placement
check_placement -verbose

write_db $build/8_place_detail.odb
write_def $build/clu_part_placed.def
