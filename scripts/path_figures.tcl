# Setup paths of design review rows D1R-3, D1R-10 and D4R-10 on a signed-off partition (SIGNOFF_DIR: its sign-off folder)
set signoff_dir $::env(SIGNOFF_DIR)
set project [pwd]
foreach lib [list \
    /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty $lib
}
read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/slow_1p08V_125C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $project/constraints/clu_part_func.sdc
set_propagated_clock [all_clocks]

proc show {label args} {
    puts "PATHS $label"
    report_checks -path_delay max -group_path_count 1 -format full -digits 3 {*}$args
}

# D1R-3: read address of every link buffer
for {set link 0} {$link < 6} {incr link} {
    show "read_addr_link$link" -to [get_pins "g_link\[$link\].u_link.u_buffer.u_macro/B_ADDR*"]
}

# D1R-10: reports and close pulses into the done unit, released counts back to the writers
show "released_to_writer" -to [get_cells "g_link*.u_link.u_frag_writer.released*"]
show "to_done_unit" -to [get_cells "u_done.*"]

# D4R-10: the two search ports
foreach port {0 1} {
    show "search_port$port" -to [get_cells "g_port\[$port\].u_search_port.*"]
}
show "partition_worst"
