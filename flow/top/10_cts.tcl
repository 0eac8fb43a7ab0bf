# Clock tree balanced against the partitions' own latency, SRAM clocks ahead, then repair at both corners

source flow/top/config.tcl
source flow/common/kit.tcl
source flow/common/fence.tcl
source flow/common/hooks.tcl
source flow/top/scenes.tcl

read_top_corners {slow fast}
read_db $build/9_route_global.odb
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
define_top_scenes {slow fast}
set_kit_parasitics $signal_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# SRAMs off the tree
# The SRAMs join the tree further up once it is built. The partitions stay on it, and the tree builder
# balances their clock pins by the clock tree latency that their timing views give.
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend srams $inst }
}
proc sram_clock_pins {sram} {
    set pins {}
    foreach name {A_CLK B_CLK} {
        set iterm [$sram findITerm $name]
        if {$iterm ne "NULL"} { lappend pins $iterm }
    }
    return $pins
}
foreach sram $srams {
    foreach iterm [sram_clock_pins $sram] { $iterm disconnect }
}

set cts_options [list -sink_clustering_size $cts_cluster_size -apply_ndr $cts_ndr]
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

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc read_flop_arrival {sram} {
    mean [lmap flop [read_flops $sram] { rising_arrival [$flop findITerm CLK] }]
}

# Tree nets from a register's clock pin up to the root, each with its driver, above every clock gate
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
# Each SRAM gets one buffer just outside its pin edge, fed from the first tree net, going up from its read
# flops, that puts the SRAM sram_clock_advance ahead of them. The buffer joins the SRAM's read band.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach sram $srams {
    set name [regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
    set flops [read_flops $sram]
    set reference [read_flop_arrival $sram]
    set chain [free_clock_nets [[lindex $flops 0] findITerm CLK]]
    set pins [sram_clock_pins $sram]

    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
    }
    set box [$sram getBBox]
    set x [expr {int([mean $xs])}]
    set y [expr {int([mean $ys])}]
    set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set clear [expr {int(4.0 * $unit)}]
    switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
        west { set x [expr {[$box xMin] - $clear}] }
        east { set x [expr {[$box xMax] + $clear}] }
        south { set y [expr {[$box yMin] - $clear}] }
        north { set y [expr {[$box yMax] + $clear}] }
    }

    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_driver]
    # A net named like an instance breaks the parasitics reader, which takes NET:NODE for a pin.
    set sram_net [odb::dbNet_create $block ${name}_clock]
    $sram_net setSigType CLOCK
    [$buffer findITerm X] connect $sram_net
    foreach iterm $pins { $iterm connect $sram_net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set band [[lindex $flops 0] getGroup]
    if {$band ne "NULL"} { $band addInst $buffer }

    set input [$buffer findITerm A]
    set arrival ""
    foreach link $chain {
        lassign $link net driver
        if {[rising_arrival $driver] eq "" || [llength [$net getITerms]] > $cts_cluster_size} continue
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set arrival [rising_arrival [lindex $pins end]]
        if {$arrival <= $reference - $sram_clock_advance} break
    }
    if {$arrival eq ""} { error "sram clock: no tree net found for [$sram getName]" }
    puts [format "sram clock: %s from %s, %.3f ns ahead of its %d read flops" \
        [$sram getName] [[$input getNet] getName] [expr {$reference - $arrival}] [llength $flops]]
}

# Early clock branch for the uplink output flops
# The flops that drive up_valid and up_data take clk from the pin through two buffer levels of their own, so the
# uplink's output budget does not carry the tree's insertion. They read nothing inside the die. The head and pop
# paths into them lose the skew between the branches, which the repair below sees.
set uplink_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_out_fifo\.up_(valid|data\\\[[0-9]+\\\])\$} [$inst getName]]} { lappend uplink_flops $inst }
}
if {[llength $uplink_flops] != $uplink_flop_count} {
    error "uplink clock: found [llength $uplink_flops] output flops, expected $uplink_flop_count"
}

# Take the flops off the tree, and remove leaf buffers that are left without a load
set old_nets {}
foreach flop $uplink_flops {
    set iterm [$flop findITerm CLK]
    set net [$iterm getNet]
    if {[lsearch -exact $old_nets $net] < 0} { lappend old_nets $net }
    $iterm disconnect
}
foreach net $old_nets {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && $driver ne ""} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

proc place_clock_buffer {name x y group} {
    global block uplink_clock_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $uplink_clock_buffer] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $buffer }
    return $buffer
}

# Leaves of at most cts_cluster_size flops by height, then one middle buffer for each half of the leaves
set located [lsort -integer -index 2 [lmap flop $uplink_flops { list $flop {*}[$flop getLocation] }]]
set total [llength $located]
set leaf_count [expr {($total + $cts_cluster_size - 1) / $cts_cluster_size}]
set leaves {}
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
    set members [lrange $located [expr {$leaf * $total / $leaf_count}] [expr {($leaf + 1) * $total / $leaf_count - 1}]]
    set flops [lmap member $members { lindex $member 0 }]
    set buffer [place_clock_buffer uplink_clock_leaf_$leaf [mean [lmap member $members { lindex $member 1 }]] \
        [mean [lmap member $members { lindex $member 2 }]] [[lindex $flops 0] getGroup]]
    foreach flop $flops { [$flop findITerm CLK] connect [[$buffer findITerm X] getNet] }
    lappend leaves $buffer
}
set clock_net [[$block findBTerm clk] getNet]
set halves [list [lrange $leaves 0 [expr {$leaf_count / 2 - 1}]] [lrange $leaves [expr {$leaf_count / 2}] end]]
foreach half $halves index {0 1} {
    set points [lmap buffer $half { $buffer getLocation }]
    set middle [place_clock_buffer uplink_clock_middle_$index [mean [lmap point $points { lindex $point 0 }]] \
        [mean [lmap point $points { lindex $point 1 }]] [[lindex $half 0] getGroup]]
    [$middle findITerm A] connect $clock_net
    foreach buffer $half { [$buffer findITerm A] connect [[$middle findITerm X] getNet] }
}
estimate_parasitics -placement
set arrivals [lmap flop $uplink_flops { rising_arrival [$flop findITerm CLK] }]
puts [format "uplink clock: %d output flops on %d leaves, at %.3f to %.3f ns at the slow corner" \
    $total $leaf_count [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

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
report_stage_timing 10_cts
foreach sram $srams {
    puts [format "sram clock: %s %.3f ns ahead after repair" [$sram getName] \
        [expr {[read_flop_arrival $sram] - [rising_arrival [lindex [sram_clock_pins $sram] end]]}]]
}

set arrivals [lmap flop $uplink_flops { rising_arrival [$flop findITerm CLK] }]
puts [format "uplink clock: output flops at %.3f to %.3f ns after repair" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Register latency against the partitions'
# A partition's registers are clocked at its clk pin plus the clock tree latency of its view.
set latencies [lmap pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    with_output_to_variable text [list report_arrival -scene func_slow -digits 4 $pin]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} continue
    set late
}]
puts [format "clock: top registers at %.3f ns on average (%.3f to %.3f) at the slow corner" \
    [mean $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "clu_part"} continue
    puts [format "clock: %s clk pin at %.3f ns" [$inst getName] [rising_arrival [$inst findITerm clk]]]
}

write_db $build/10_cts.odb
