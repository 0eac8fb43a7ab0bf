# Top flow settings, by stage

set design clu_top
set root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set build $root/clu_top
set netlist $build/synth/clu_top.v
set sdc_func constraints/clu_top_func.sdc
set sdc_shift constraints/clu_top_shift.sdc
set views [expr {[info exists ::env(PART_VIEW_DIR)] ? $::env(PART_VIEW_DIR) : "$root/clu_part/views"}]

# Floorplan
set core_utilization 64
set core_margin_x 4.8
set core_margin_y 3.78
set buffer_strip 9.6
set strip_min 200.0

# Macros
set sram_orientation R270
set sram_order {u_out_fifo.u_sram_lo.u_macro u_out_fifo.u_sram_hi.u_macro u_status.u_sram0.u_macro u_status.u_sram1.u_macro}
set corner_height 380.0
set sram_gap 3.78
set sram_channel 40.0
set gcell_size 7.2
set sram_edge_clear 5.28
set row_min_width 5.0
set macro_halo 0.48
set sram_well_clear 2.88

# Pins
set link_layer Metal3
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_corner_gap 20
set apb_span 250
set uplink_span 200
set clock_span 20
set scan_min_span 60

# Power grid
set rail_width 0.44
set tm1_strap_width 2.2
set tm1_strap_pitch 120.0
set tm1_column_offset 60.0
set tm2_strap_width 4.0
set tm2_strap_pitch 40.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Layers
set signal_layers Metal2-TopMetal1
set detail_layers Metal1-TopMetal1

# Capacity kept back for detailed routing, seen by the placer too
# The column's long routes run north to south, where Metal2 gives the only fine tracks besides Metal4. The
# partition keeps back 65% of Metal2 to halve its detailed routing time, which the top's 12,000 cells do not need.
set route_adjustments {Metal2 0.5 Metal3 0.5 Metal4-TopMetal1 0.15}

# Placement
set place_density 0.62
set port_fence_depth 40.0
set port_fence_margin 20.0
set port_fence_fill 0.5
set read_fence_depth 20.16
set edge_channel 14.4
set edge_density 25
set stream_place free
set stream_zone_width 170.0
set packer_zone {}
set zone_max_fanout 16
set zone_passes 8
set routability_target 0.9

# Picture
set picture_margin 150.0
set picture_resolution 2.8
set picture_layout_resolution 2.5

# Scan
set scan_first 32
set scan_chains_clk 3
set scan_avoid_last {u_reset_*.stage*}

# Spares
# One group beside each unit that a later metal-only fix may need, inputs on tie cells and outputs open
set spare_cells {
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_and2_1 sg13g2_or2_1
    sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_2 sg13g2_dfrbpq_1
}
set spare_tie_fanout 8
# Labels and the name prefixes of the cells whose middle each group takes, in the order of the groups' numbers
set spare_groups {
    {event builder} u_builder.
    {APB block} u_apb.
}

# Clock tree
set cts_cluster_size 8
set cts_max_skew 0.3
# Most of the tree's levels are the chains that hold the top's registers back to the partitions' latency. A
# non-default rule on half the levels took 73 mm of doubly spaced clock wire in the column, so only the root has one.
set cts_ndr root_only
set sram_clock_advance 0.45
set sram_clock_buffer sg13g2_buf_8
# up_valid and up_data[63:0]
set uplink_flop_count 65
set uplink_clock_buffer sg13g2_buf_8

# Repair after the tree
set setup_margin 0.1
set hold_margin 0.1

# Routing
set antenna_diode sg13g2_antennanp
set antenna_margin 20

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Sign-off reads fast-corner hold 0.01 to 0.02 ns below the flow's nominal extraction, so 0.06 ns leaves it some.
set eco_hold_margin 0.06
set eco_hold_cell sg13g2_dlygate4sd1_1
# The top counts its port delays from its own registers' mean clock arrival. On the whole die, with the partitions'
# registers, that mean falls up to 0.09 ns earlier at the fast corner (flat timing), so input paths keep 0.2 ns.
set eco_port_hold_margin 0.2
