# clu_part, functional mode

source /opt/signoff/sdc.tcl

set period 6.25

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode: the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset pins are not bypassed for test.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Every port meets a flop inside the partition, so each side of a top-to-partition hop gets half the period.
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]

# Links, west end
set_input_delay {*}$outside -max $budget [get_ports {link_data* link_k* link_valid*}]
set_input_delay {*}$outside -min 0 [get_ports {link_data* link_k* link_valid*}]

# Reset and trigger broadcast
set_input_delay {*}$outside -max $budget [get_ports {rst_n trig_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n trig_*}]

# Register bus
set_input_delay {*}$outside -max $budget [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rvalid cfg_rdata*}]

# Done messages
set_output_delay {*}$outside -max $budget [get_ports {done_valid done_seq* done_err* done_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {done_valid done_seq* done_err* done_tag*}]
set_input_delay {*}$outside -max $budget [get_ports done_ready]
set_input_delay {*}$outside -min 0 [get_ports done_ready]

# Event requests and fragment lanes
set_input_delay {*}$outside -max $budget [get_ports {evt_go evt_seq* frag_credit*}]
set_input_delay {*}$outside -min 0 [get_ports {evt_go evt_seq* frag_credit*}]
set_output_delay {*}$outside -max $budget [get_ports {frag_valid* frag_data* frag_last}]
set_output_delay {*}$outside -min 0 [get_ports {frag_valid* frag_data* frag_last}]

# Scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode scan_in*}]
# The scan outputs leave the die through the top's column, and the route from the north partition to the scan pins
# at the south end of the east edge takes about 1 ns at the slow corner, so the partition keeps 30% for them.
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
