# Registers of clu_top whose next state the link mask changes, as names or INSTANCE/PIN patterns. Only the APB
# block's clk side reads the new decode of the mask addresses.

# cfg_ request to the partitions
u_apb.cfg_valid[[]*]
u_apb.cfg_write
u_apb.cfg_addr[[]*]
u_apb.cfg_wdata[[]*]
u_apb.waiting[[]*]

# sequence and answer
u_apb.state[[]*]
u_apb.ack
u_apb.dropped
u_apb.u_icg_answer.u_cell/GATE
u_apb.answer_rdata[[]*]
u_apb.answer_error
