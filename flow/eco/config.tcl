# Functional ECO settings of both levels

# Spare group: inputs on tie cells, outputs open
set spare_cells {
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_and2_1 sg13g2_or2_1
    sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_2 sg13g2_dfrbpq_1
}
set spare_tie_fanout 8

# Where the groups go, as pairs of a label and the prefix of the cell names whose middle a group takes
set part_spare_groups {
    {register block} u_regs.
    {link 0 ID check} g_link[0].u_link.u_id_check.
    {link 1 ID check} g_link[1].u_link.u_id_check.
    {link 2 ID check} g_link[2].u_link.u_id_check.
    {link 3 ID check} g_link[3].u_link.u_id_check.
    {link 4 ID check} g_link[4].u_link.u_id_check.
    {link 5 ID check} g_link[5].u_link.u_id_check.
    reader u_reader.
}
set top_spare_groups {
    {event builder} u_builder.
    {APB block} u_apb.
}

# A new register takes the clock, reset or scan enable net of a register this near (um) that has room for it
set eco_branch_reach 100.0

# The release's scan enable leaves run within 20 ps of the slew limit at the slow corner, and one more load took
# three pins over it. New registers therefore take their scan enable from new buffers of their own.
set eco_own_branch_pins {SCE}

# A chain that has taken one more new register counts as this much further away (um), a little more than the
# height of a chain's band on the partition
set eco_chain_step 100.0

# Scan-enable leaves of the release that the router's changes around the ECO take over the slew limit at the slow
# corner, as the sign-off found them. Each gives half its loads to a new buffer.
set part_split_drivers {rebuffer46080}
