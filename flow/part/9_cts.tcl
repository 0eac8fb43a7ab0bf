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

# Clock spine
# The clk pin lies at the east end of the strip, so a chain of strong buffers along the middle of the strip takes the
# clock to taps (clock_spine_taps, shares of the core width from the west), and the tree is built below the taps.
# Each register or clock gate goes to the nearest tap. With more than one tap, the chain runs to the taps' middle
# and branches there, so that every tap is reached over the same length.
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($unit)}]
set core_width [expr {[$core dx] / double($unit)}]
set spine_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $unit}]

proc spine_chain {net from to name {first 1}} {
    global block unit spine_y clock_spine_buffer clock_spine_step
    set master [[ord::get_db] findMaster $clock_spine_buffer]
    set steps [expr {max(1, int(ceil(abs($to - $from) / $clock_spine_step)))}]
    for {set step $first} {$step <= $steps} {incr step} {
        set buffer [odb::dbInst_create $block $master ${name}_$step]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net_$step]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        set x [expr {$from + ($to - $from) * $step / double($steps)}]
        $buffer setLocation [expr {round($x * $unit)}] [expr {round($spine_y * $unit)}]
        $buffer setPlacementStatus PLACED
        set_dont_touch [$buffer getName]
    }
    return $net
}

if {$clock_spine_taps ne {}} {
    set clk [[$block findBTerm clk] getNet]
    set sinks [$clk getITerms]
    set pin [[$block findBTerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $unit}]
    set taps [lmap share $clock_spine_taps { expr {$core_west + $share * $core_width} }]
    set middle [expr {[tcl::mathop::+ {*}$taps] / [llength $taps]}]
    # The first buffer stands at the pin, so the port drives no long wire.
    set trunk [spine_chain $clk $pin_x $middle clock_spine 0]
    if {[llength $taps] == 1} {
        set tap_nets [list $trunk]
    } else {
        set tap_nets {}
        foreach x $taps {
            lappend tap_nets [spine_chain $trunk $middle $x clock_tap_[llength $tap_nets]]
        }
    }
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] - x
        set gaps [lmap tap $taps { expr {abs($x / double($unit) - $tap)} }]
        set nearest [lindex $tap_nets [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]]
        $iterm disconnect
        $iterm connect $nearest
    }
    detailed_placement

    # The tree builder roots its tree at the clock's source. Named as roots (-clk_nets), the taps would leave the
    # gated clocks to trees of their own, none balanced against the rest, so the clock is defined at the taps for
    # the build instead, and the tree runs through the clock gates as usual.
    set tap_pins [lmap net $tap_nets { get_pins "[[[$net getFirstOutput] getInst] getName]/X" }]
    set period [get_property [get_clocks clk] period]
    foreach mode {shift func} {
        set_mode $mode
        create_clock -name clk -period $period $tap_pins
    }
    puts [format "clock spine: taps at x %s um, from the clk pin at x %.1f, %d sinks moved" \
        [join [lmap x $taps { format %.1f $x }] ", "] $pin_x [llength $sinks]]
}

run_hook cts
clock_tree_synthesis {*}$cts_options
estimate_parasitics -placement
if {$clock_spine_taps ne {}} {
    set ::clock_tree_built 1
    read_sdc -mode func $sdc_func
    read_sdc -mode shift $sdc_shift
    estimate_parasitics -placement
}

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
