# clu_top, functional mode

source /opt/signoff/sdc.tcl

set period 6.25
set pclk_period 25.0
set crossing 6.25

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period $pclk_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.19 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode: the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the synchronized resets drive the registers.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Links, west edge
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {link_data* link_k* link_valid*}]
set_input_delay {*}$outside -min 0 [get_ports {link_data* link_k* link_valid*}]

# Trigger, north edge
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports trig_*]
set_input_delay {*}$outside -min 0 [get_ports trig_*]

# Uplink, east edge. The serializer sits at the far die edge, so both directions get 65%.
# The serializer captures up_data and drives up_ready from one clock, so every uplink port counts from the clock edge
# at the clk pin. The output flops run on an early branch of clk, and the branch's insertion is part of the path.
# The up_ready flop stays on the main tree, so the hold repair delays the input by about the tree's insertion.
set_output_delay -clock clk -max [expr {0.65 * $period}] [get_ports {up_valid up_data*}]
set_output_delay -clock clk -min 0 [get_ports {up_valid up_data*}]
set_input_delay -clock clk -max [expr {0.65 * $period}] [get_ports up_ready]
set_input_delay -clock clk -min 0 [get_ports up_ready]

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

# Resets and crossings. Each is bounded to one core period without clock latency, and has no hold check.

# rst_n is asynchronous and reaches the core and pclk reset synchronizers (and every register while scan_mode is set).
set_max_delay $crossing -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers take either value of an asynchronous reset, so there is no hold check.
set_false_path -hold -from [get_ports rst_n]

# apb_presetn is asynchronous and reaches the APB reset synchronizer.
set_max_delay $crossing -ignore_clock_latency -from [get_ports apb_presetn]
# The synchronizer takes either value of an asynchronous reset, so there is no hold check.
set_false_path -hold -from [get_ports apb_presetn]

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
