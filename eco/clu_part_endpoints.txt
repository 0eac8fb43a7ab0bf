# Registers of clu_part whose next state the link mask changes, as names or INSTANCE/PIN patterns

# receiver, which hunts while its link is masked
g_link[[]*].u_link.u_link_rx.hunting
g_link[[]*].u_link.u_link_rx.in_packet
g_link[[]*].u_link.u_link_rx.half

# ID check: the trigger count as the expiry pointer, an uncounted timeout run, and the hold and word pointers
# cleared while masked
g_link[[]*].u_link.u_id_check.expired[[]*]
g_link[[]*].u_link.u_id_check.count_timeout[[]*]
g_link[[]*].u_link.u_id_check.line[[]*
g_link[[]*].u_link.u_id_check.write_index[[]*]
g_link[[]*].u_link.u_id_check.read_index[[]*]

# header search, whose base for a masked link follows the trigger count
g_port[[]*].u_search_port.base[[]*

# register block, read of the mask bits
u_regs.select_value[[]*]
