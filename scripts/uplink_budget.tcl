# Uplink budget with the clock insertion counted
#
# The sign-off times port budgets from the mean clock arrival at the registers. The serializer at the die edge
# sees the clock at the clk pin, so here the uplink's 65% output and input budgets are taken against the ideal
# edge at the pin, and the clock tree's insertion to the port flops counts against them. Environment: BUDGET_DB
# (the top's final database), BUDGET_SPEF (its parasitics), BUDGET_VIEWS (the partition's timing views),
# BUDGET_CORNER (slow or fast), BUDGET_PCT (the budget, 65 unless a failing case sets it).

source flow/top/config.tcl
source flow/common/kit.tcl

foreach name {BUDGET_DB BUDGET_SPEF BUDGET_VIEWS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "uplink: FAIL, $name is not set or names no file"
        exit 1
    }
}
set budget_pct [expr {[info exists ::env(BUDGET_PCT)] ? $::env(BUDGET_PCT) : 65}]
set corner [expr {[info exists ::env(BUDGET_CORNER)] ? $::env(BUDGET_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
    puts "uplink: FAIL, BUDGET_CORNER is $corner, not slow or fast"
    exit 1
}

# One corner, routed and extracted
lassign $kit_corner($corner) cells sram
read_liberty $kit_platform/lib/sg13g2_stdcell_$cells.lib
foreach macro $kit_macros {
    read_liberty $kit_sram/lib/${macro}_$sram.lib
}
read_liberty $::env(BUDGET_VIEWS)/clu_part_func_$corner.lib
read_db $::env(BUDGET_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $::env(BUDGET_SPEF)
set_propagated_clock [all_clocks]

# Budgets against the ideal edge at the clk pin, no reference pin
set period [get_property [get_clocks clk] period]
set budget [expr {$budget_pct / 100.0 * $period}]
set_output_delay -clock clk -max $budget [get_ports {up_valid up_data*}]
set_input_delay -clock clk -max $budget [get_ports up_ready]

set worst {}
foreach {kind paths} [list output [find_timing_paths -to [get_ports {up_valid up_data*}] -path_delay max] \
                          input [find_timing_paths -from [get_ports up_ready] -path_delay max]] {
    if {[llength $paths] == 0} {
        puts "uplink: FAIL, no timed $kind path"
        exit 1
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    puts [format "uplink: %s corner, %s budget %.0f%%, worst slack %.3f ns at %s" $corner $kind $budget_pct $slack \
        [get_full_name [$path pin]]]
    lappend worst $slack
}
report_checks -to [get_ports {up_valid up_data*}] -path_delay max -fields {slew cap} -digits 3
report_checks -from [get_ports up_ready] -path_delay max -digits 3

if {[tcl::mathfunc::min {*}$worst] < 0} {
    puts "uplink: FAIL at the $corner corner"
    exit 1
}
puts "uplink: PASS at the $corner corner"
