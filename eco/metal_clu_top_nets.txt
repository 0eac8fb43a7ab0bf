# Nets of release 1.3's top that the REVISION decode takes, by the function that each computes of the APB block's
# held address (scripts/metal_nets.py)
upper_low = !(u_apb.cmd_addr[3] | u_apb.cmd_addr[4] | u_apb.cmd_addr[5] | u_apb.cmd_addr[6])
mid_low = !(u_apb.cmd_addr[7] | u_apb.cmd_addr[8])
top_low = !u_apb.cmd_addr[9]
word_odd = u_apb.cmd_addr[0] & !u_apb.cmd_addr[1]
