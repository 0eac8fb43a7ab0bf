# Metal-only fix of the top (release 1.3.1): REVISION at 0x014, from the spare group beside the APB block
#
# The result is written under the timing ECO stage's names (14_eco.odb, clu_top.def and clu_top.v), so that the
# flow's extraction, final timing and GDS take it from there.

source flow/top/config.tcl
source flow/eco/config.tcl
source flow/metal/metal.tcl
source flow/metal/config.tcl

read_db $::env(METAL_BASE_DB)
source $::env(METAL_NETS)
set start [metal_cells]

# The changed nets' guides stay on the lower layers, and the router keeps the release's layer range, since it
# would route every net with wires above its top layer anew.
set_routing_layers -signal $top_metal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Decode of word 0x005 from the nets of is_top, and the read of REVISION
set group 1
set error_flop {u_apb.answer_error$_DFF_P_}
set bit0_flop {u_apb.answer_rdata[0]$_DFF_P_}
set bit1_flop {u_apb.answer_rdata[1]$_DFF_P_}
set error_d [metal_pin_net $error_flop D]
set bit0_d [metal_pin_net $bit0_flop D]
set bit1_d [metal_pin_net $bit1_flop D]
set write [[metal_find_net u_apb.cmd_write] getName]
set address2 [[metal_find_net {u_apb.cmd_addr[2]}] getName]

set low_gate [metal_take eco_spare_${group}_0 sg13g2_nand2_1]
metal_connect $low_gate A $metal_net(upper_low)
metal_connect $low_gate B $metal_net(mid_low)
metal_output $low_gate Y metal_net_revision_low_n

set word_gate [metal_take eco_spare_${group}_2 sg13g2_nand2_1]
metal_connect $word_gate A $address2
metal_connect $word_gate B $metal_net(word_odd)
metal_output $word_gate Y metal_net_revision_word_n

set word5_gate [metal_take eco_spare_${group}_3 sg13g2_nor2_1]
metal_connect $word5_gate A metal_net_revision_low_n
metal_connect $word5_gate B metal_net_revision_word_n
metal_output $word5_gate Y metal_net_revision_word5

# An o21ai with A2 on its tie-low net is a nand2 of A1 and B1
set revision_gate [metal_take eco_spare_${group}_14 sg13g2_o21ai_1]
metal_connect $revision_gate A1 metal_net_revision_word5
metal_connect $revision_gate A2 [metal_group_tie_low $group]
metal_connect $revision_gate B1 $metal_net(top_low)
metal_output $revision_gate Y metal_net_revision_n

set read_gate [metal_take eco_spare_${group}_4 sg13g2_nor2_1]
metal_connect $read_gate A metal_net_revision_n
metal_connect $read_gate B $write
metal_output $read_gate Y metal_net_revision_read

set error_gate [metal_take eco_spare_${group}_8 sg13g2_and2_1]
metal_connect $error_gate A $error_d
metal_connect $error_gate B metal_net_revision_n
metal_output $error_gate X metal_net_revision_error
metal_connect $error_flop D metal_net_revision_error

# REVISION = 1: bit 0 takes its value from a tie-high net, bit 1 from the group's tie-low net
set bit0_gate [metal_take eco_spare_${group}_13 sg13g2_a21oi_1]
set bit0_inverter [metal_take eco_spare_${group}_5 sg13g2_inv_1]
metal_connect $bit0_gate A1 metal_net_revision_read
metal_connect $bit0_gate A2 [metal_tie_high_near $bit0_gate]
metal_connect $bit0_gate B1 $bit0_d
metal_output $bit0_gate Y metal_net_revision_bit0_n
metal_connect $bit0_inverter A metal_net_revision_bit0_n
metal_output $bit0_inverter Y metal_net_revision_bit0
metal_connect $bit0_flop D metal_net_revision_bit0

set bit1_either [metal_take eco_spare_${group}_9 sg13g2_or2_1]
set bit1_mux [metal_take eco_spare_${group}_11 sg13g2_mux2_1]
metal_connect $bit1_either A metal_net_revision_read
metal_connect $bit1_either B $bit1_d
metal_output $bit1_either X metal_net_revision_bit1_set
metal_connect $bit1_mux A0 $bit1_d
metal_connect $bit1_mux A1 metal_net_revision_bit1_set
metal_connect $bit1_mux S [metal_group_tie_low $group]
metal_output $bit1_mux X metal_net_revision_bit1
metal_connect $bit1_flop D metal_net_revision_bit1

puts "metal: spares taken: [join $::metal_taken {, }]"
file mkdir $build/reports
lassign [split $detail_layers -] bottom top
metal_route $bottom $top $build/reports/metal_drc.rpt
puts "antenna: [check_antennas -report_file $build/reports/antenna_metal.rpt] violations after the metal fix"

global_connect
check_placement -verbose
metal_compare $start

write_db $build/14_eco.odb
write_def $build/clu_top.def
write_verilog -remove_cells $fill_cells $build/clu_top.v
