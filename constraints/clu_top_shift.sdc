# clu_top, scan shift

source /opt/signoff/sdc.tcl

set period 40.0
set pclk_period 40.0
set crossing 6.25

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, asynchronous to clk, at the shift rate
create_clock -name pclk -period $pclk_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.19 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode: every scan flop takes the chain's data.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets come straight from the pins.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Every port gets half the shift period.

# Links, west edge
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {link_data* link_k* link_valid*}]
set_input_delay {*}$outside -min 0 [get_ports {link_data* link_k* link_valid*}]

# Trigger, north edge
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports trig_*]
set_input_delay {*}$outside -min 0 [get_ports trig_*]

# Uplink, east edge. The output flops run on an early branch of clk, so the outputs count from the clk pin.
set_output_delay -clock clk -max [expr {0.50 * $period}] [get_ports {up_valid up_data*}]
set_output_delay -clock clk -min 0 [get_ports {up_valid up_data*}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports up_ready]
set_input_delay {*}$outside -min 0 [get_ports up_ready]

# APB, on pclk
set_input_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan. Chain 35 holds the pclk flops, so its ports count from pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] [get_ports {scan_in[35]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] [get_ports {scan_out[35]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[35]}]

# Resets in scan. The tester holds rst_n and apb_presetn high while the chains shift and through the capture that
# follows, and moves them only with both clocks stopped. With scan_mode set, each reset reaches every register of its
# clock through the synchronizers' test bypass, so it is held at its idle value here.
set_case_analysis 1 [get_ports rst_n]
# Held high in scan, as rst_n above.
set_case_analysis 1 [get_ports apb_presetn]

# Crossings between the APB and core clocks. Each is bounded to one core period without clock latency, and has no
# hold check.

set request [get_cells {u_apb.req$*}]
set request_sync [get_cells {u_apb.u_sync_req.stage*}]
set held [get_cells {u_apb.hold_*}]
set command [get_cells {u_apb.cmd_addr* u_apb.cmd_wdata* u_apb.cmd_write*}]
set acknowledge [get_cells {u_apb.ack$*}]
set acknowledge_sync [get_cells {u_apb.u_sync_ack.stage*}]
set answer [get_cells {u_apb.answer_*}]
set reply [get_cells {u_apb.reply_data* u_apb.reply_error*}]

# The APB request level enters the core clock through its 2-flop synchronizer.
set_max_delay $crossing -ignore_clock_latency -from $request -to $request_sync
# A synchronizer's first stage may take either value, so there is no hold check.
set_false_path -hold -from $request -to $request_sync

# The held access is stable while the request is up and is captured 2 core cycles after it rises.
set_max_delay $crossing -ignore_clock_latency -from $held -to $command
# Held data do not change around the capture edge, so there is no hold check.
set_false_path -hold -from $held -to $command

# The acknowledge level enters the pclk side through its 2-flop synchronizer.
set_max_delay $crossing -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# A synchronizer's first stage may take either value, so there is no hold check.
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# The answer is stable while the acknowledge is up and is captured 2 pclk cycles after it rises.
set_max_delay $crossing -ignore_clock_latency -from $answer -to $reply
# Held data do not change around the capture edge, so there is no hold check.
set_false_path -hold -from $answer -to $reply
