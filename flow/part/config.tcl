# Partition flow settings, by stage

set design clu_part
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/clu_part
set netlist $build/synth/clu_part.v
set sdc_func constraints/clu_part_func.sdc
set sdc_shift constraints/clu_part_shift.sdc

# Floorplan
set core_utilization 62
set core_margin_x 4.8
set core_margin_y 3.78
# The rows make a die of four partitions and the top's east column 3:2, with the top's own area at its target
# utilization, taken from the top synthesized around an empty partition (flow/README.rst, Floorplan).
set die_aspect 1.5
set die_partitions 4
set top_utilization 64
set top_outline_netlist $build/outline/clu_top.v

# Pins
set pin_layer Metal3

# Macros
set link_share 0.8
set macro_gap 9.6
set macro_halo 2.0
set row_min_width 20.0

# Power grid
set rail_width 0.44
set macro_strap_width 1.8
set macro_strap_pitch 20.0
set top_strap_width 2.2
set top_strap_pitch 75.6

# Layers
set signal_layers Metal1-Metal5

# Placement
set place_density 0.60
set port_fence_depth 40.0
set east_fence_extra {u_reset.*}
set read_fence_depth 20.0
# Each link's cells start global placement over its own buffer, in a region that reaches this share of the buffer
# pitch into the neighbours' shares
set link_regions 1
set link_region_reach 0.1
# The shared units' start density sets how much of its buffer link 5's region keeps. At 0.7 link 5's cells overfilled
# it on the RTL of release 1.4.
set link_region_fill 0.75

# Scan
set scan_chains 8
set scan_avoid_last {u_reset.*}

# Spares
# One group beside each unit that a later metal-only fix may need, inputs on tie cells and outputs open
set spare_cells {
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_and2_1 sg13g2_or2_1
    sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_2 sg13g2_dfrbpq_1
}
set spare_tie_fanout 8
# Labels and the name prefixes of the cells whose middle each group takes, in the order of the groups' numbers
set spare_groups {
    {register block} u_regs.
    {link 0 ID check} g_link[0].u_link.u_id_check.
    {link 1 ID check} g_link[1].u_link.u_id_check.
    {link 2 ID check} g_link[2].u_link.u_id_check.
    {link 3 ID check} g_link[3].u_link.u_id_check.
    {link 4 ID check} g_link[4].u_link.u_id_check.
    {link 5 ID check} g_link[5].u_link.u_id_check.
    reader u_reader.
}

# Clock tree
set cts_cluster_size 8
set cts_max_skew 0.3
# Large buffers and a 0.2 ns slew aim at the registers take the tree from 16 levels to 12 (0.4 ns less insertion).
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set cts_max_slew 0.2
# Clock spine from the clk pin along the middle of the strip to taps, as shares of the core width from the west
set clock_spine_taps {}
set clock_spine_buffer sg13g2_buf_16
set clock_spine_step 900.0
set sram_clock_advance 0.45
set sram_clock_buffer sg13g2_buf_8

# Repair after the tree
set setup_margin 0.1
set hold_margin 0.05

# Global routing
# Capacity kept back for detailed routing, most on the crowded lower layers
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 20

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Sign-off reads fast-corner hold 0.01 to 0.02 ns below the flow's nominal extraction, so 0.06 ns leaves it some.
set eco_hold_margin 0.06
set eco_hold_cell sg13g2_dlygate4sd1_1
