# Metal-only fix of the partition (release 1.3.1): masked closes without the timeout flag, from the spare groups
# beside the six ID checks
#
# The result is written under the timing ECO stage's names (13_eco.odb, clu_part.def and clu_part.v), so that the
# flow's extraction, final timing, GDS and views take it from there.

source flow/part/config.tcl
source flow/common/kit.tcl
source flow/eco/config.tcl
source flow/metal/metal.tcl
source flow/metal/config.tcl

read_db $::env(METAL_BASE_DB)
set start [metal_cells]

# The changed nets' guides stay on the lower layers, and the router keeps the release's layer range, since it
# would route every net with wires above its top layer anew.
set_routing_layers -signal $part_metal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# For each link: D of item[8] = old D & (!expired_by_mask | open)
foreach link {0 1 2 3 4 5} {
    set group [expr {$link + 1}]
    set check "g_link\[$link\].u_link.u_id_check"
    set flop "$check.item\[8\]\$_DFFE_PP0P_"
    set flag_d [metal_pin_net $flop D]
    set masked [[metal_find_net $check.expired_by_mask] getName]
    set open [[metal_find_net $check.open] getName]

    set inverter [metal_take eco_spare_${group}_5 sg13g2_inv_1]
    set either [metal_take eco_spare_${group}_9 sg13g2_or2_1]
    set gate [metal_take eco_spare_${group}_8 sg13g2_and2_1]
    metal_connect $inverter A $masked
    metal_output $inverter Y metal_net_link${link}_unmasked
    metal_connect $either A metal_net_link${link}_unmasked
    metal_connect $either B $open
    metal_output $either X metal_net_link${link}_flag_kept
    metal_connect $gate A $flag_d
    metal_connect $gate B metal_net_link${link}_flag_kept
    metal_output $gate X metal_net_link${link}_flag
    metal_connect $flop D metal_net_link${link}_flag
    puts "metal: link $link, $flop/D from $gate (was $flag_d), with $inverter on $masked and $either on $open"
}

puts "metal: spares taken: [join $::metal_taken {, }]"
file mkdir $build/reports
lassign [split $signal_layers -] bottom top
metal_route $bottom $top $build/reports/metal_drc.rpt
puts "antenna: [check_antennas -report_file $build/reports/antenna_metal.rpt] violations after the metal fix"

global_connect
check_placement -verbose
metal_compare $start

write_db $build/13_eco.odb
write_def $build/clu_part.def
write_verilog -remove_cells $fill_cells $build/clu_part.v
