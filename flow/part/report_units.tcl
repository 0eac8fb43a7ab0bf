# Where each link's registers lie against its buffer, and the clock arrivals at the slow corner

source flow/part/config.tcl
source flow/common/kit.tcl

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "9_cts"}]
read_kit_libs slow
read_db $build/$stage.odb
if {$stage ne "8_place_detail"} { set ::clock_tree_built 1 }
read_sdc $sdc_func
set_kit_parasitics $signal_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $unit / $unit}]

# Cells and utilization, as the legalizer counts it
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "units: %s, %d cells, %.0f um2, utilization %.1f%%" $stage $cells $cell_area \
    [expr {100 * $cell_area / ($core_area - $macro_area)}]]

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Link registers against their buffers
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        regexp {^g_link\[(\d)\]} $name -> link
        set buffer($link) [list [expr {[$box xMin] / double($unit)}] [expr {[$box xMax] / double($unit)}]]
        continue
    }
    if {[regexp {^g_link\[(\d)\]\.} $name -> link]} {
        lappend xs($link) [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    }
}
foreach link [lsort [array names buffer]] {
    lassign $buffer($link) west east
    set over 0
    foreach x $xs($link) {
        if {$x >= $west && $x <= $east} { incr over }
    }
    puts [format "units: link %s, %d cells at x %.0f to %.0f (5 to 95%%), mean %.0f, buffer %.0f to %.0f, %.0f%% over it" \
        $link [llength $xs($link)] [percentile $xs($link) 0.05] [percentile $xs($link) 0.95] [mean $xs($link)] \
        $west $east [expr {100.0 * $over / [llength $xs($link)]}]]
}

# Shared logic
foreach prefix {u_trig_table u_regs u_done u_reader} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix. [$inst getName]] == 0} {
            set box [$inst getBBox]
            lappend found [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        }
    }
    puts [format "units: %s, %d cells at x %.0f to %.0f (5 to 95%%), mean %.0f" $prefix [llength $found] \
        [percentile $found 0.05] [percentile $found 0.95] [mean $found]]
}

if {$stage eq "8_place_detail"} exit

# Clock arrivals at the registers and at the SRAM clock pins
proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
    return ""
}
set registers {}
set srams {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set arrival [rising_arrival $pin]
    if {$arrival eq ""} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend srams $arrival
    } else {
        lappend registers $arrival
    }
}
puts [format "units: clock at %d registers %.3f ns on average (%.3f to %.3f), at %d SRAM pins %.3f (%.3f to %.3f)" \
    [llength $registers] [mean $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [llength $srams] [mean $srams] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
report_clock_skew -setup -digits 3
