# Clock tree with the SRAM clocks ahead of the registers, then setup and hold repair at both corners

source flow/part/config.tcl
source flow/common/kit.tcl
source flow/common/fence.tcl
source flow/common/hooks.tcl
source flow/part/scenes.tcl

read_kit_corners {slow fast}
read_db $build/8_place_detail.odb
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
define_kit_scenes {func shift} {slow fast}
set_kit_parasitics $signal_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAMs off the tree
# The tree would balance the SRAM clock pins with the registers, so they leave it while it is built and join it
# further up afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
foreach sram $srams {
    foreach pin {A_CLK B_CLK} { [$sram findITerm $pin] disconnect }
}

set cts_options [list -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers]
run_hook cts
clock_tree_synthesis {*}$cts_options
estimate_parasitics -placement

# Late arrival of the rising clock edge at the slow corner, empty where the pin carries the clock inverted
proc rising_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text [list report_arrival -scene func_slow -digits 4 $pin]
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
    return ""
}

# Mean clock arrival at the flops that an SRAM's outputs load
proc read_flop_arrival {sram} {
    set arrivals [lmap flop [read_flops $sram] { rising_arrival [$flop findITerm CLK] }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Tree nets from a register's clock pin up to the root, each with its driver. Nets behind a clock gate are
# dropped, so what is left carries the free-running clock.
proc free_clock_nets {iterm} {
    set chain {}
    while {1} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set chain {}
            set iterm [$inst findITerm CLK]
            continue
        }
        lappend chain [list $net $driver]
        set iterm [$inst findITerm A]
    }
    return $chain
}

# SRAM clock taps
# Each SRAM gets one buffer above its clock pins, fed from the first free-running tree net, going up from its
# read flops, that puts the SRAM sram_clock_advance ahead of them.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set unit [$block getDbUnitsPerMicron]
foreach sram $srams {
    set name [regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
    set flops [read_flops $sram]
    set reference [read_flop_arrival $sram]
    set chain [free_clock_nets [[lindex $flops 0] findITerm CLK]]

    lassign [[$sram findITerm A_CLK] getAvgXY] - ax ay
    lassign [[$sram findITerm B_CLK] getAvgXY] - bx by
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_driver]
    # A net named like an instance breaks the parasitics reader, which takes NET:NODE for a pin.
    set sram_net [odb::dbNet_create $block ${name}_clock]
    $sram_net setSigType CLOCK
    [$buffer findITerm X] connect $sram_net
    [$sram findITerm A_CLK] connect $sram_net
    [$sram findITerm B_CLK] connect $sram_net
    $buffer setLocation [expr {($ax + $bx) / 2}] [expr {max($ay, $by) + int(4.0 * $unit)}]
    $buffer setPlacementStatus PLACED

    set input [$buffer findITerm A]
    foreach link $chain {
        lassign $link net driver
        if {[rising_arrival $driver] eq "" || [llength [$net getITerms]] > $cts_cluster_size} continue
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set arrival [rising_arrival [$sram findITerm B_CLK]]
        if {$arrival <= $reference - $sram_clock_advance} break
    }
    puts [format "sram clock: %s from %s, %.3f ns ahead of its %d read flops" \
        [$sram getName] [[$input getNet] getName] [expr {$reference - $arrival}] [llength $flops]]
}

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 9_cts
foreach sram $srams {
    puts [format "sram clock: %s %.3f ns ahead after repair" [$sram getName] \
        [expr {[read_flop_arrival $sram] - [rising_arrival [$sram findITerm B_CLK]]}]]
}

write_db $build/9_cts.odb
