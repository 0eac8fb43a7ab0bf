# Scan insertion by odb: flop swap after the floorplan, chains stitched by location after global placement

# Replaces every flop that has a scan twin (kit.tcl's scan_twin) and ties its scan enable to enable_net.
# The instance keeps its name and connections. SCD stays open until the chains are stitched.
proc swap_scan_flops {enable_net} {
    global scan_twin
    set db [ord::get_db]
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[info exists scan_twin([[$inst getMaster] getName])]} { lappend flops $inst }
    }

    foreach inst $flops {
        set name [$inst getName]
        set master [$db findMaster $scan_twin([[$inst getMaster] getName])]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable_net
    }
    return [llength $flops]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The placed scan flops, optionally only those whose names match one of the patterns
proc scan_flops {{patterns *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [matches_any [$inst getName] $patterns]} { lappend found $inst }
    }
    return $found
}

proc scan_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Takes a scan output port off its constant driver, and removes that driver and its tie cell once they drive nothing.
proc free_scan_output {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq "NULL"} return
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitches the flops into count chains, scan_in[first + i] to scan_out[first + i], balanced to within one flop.
# Flops are dealt into bands by height, and each band's chain runs west along its lower half and back east
# along its upper half, so both ends lie on the east edge where the scan ports are. No chain ends on a flop
# whose name matches one of avoid_last (such as a synchronizer's first stage): it trades places with the
# nearest flop before it that does not match.
proc stitch_scan_chains {flops first count {avoid_last {}}} {
    set block [ord::get_db_block]
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 2 $located]
    set total [llength $located]

    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set begin [expr {$chain * $total / $count}]
        set end [expr {($chain + 1) * $total / $count}]
        set band [lrange $located $begin [expr {$end - 1}]]
        set half [expr {[llength $band] / 2}]
        set order [concat \
            [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
            [lsort -integer -index 1 [lrange $band $half end]]]

        for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
            if {![matches_any [[lindex $order $last 0] getName] $avoid_last]} break
        }
        set order [concat [lreplace $order $last $last] [lrange $order $last $last]]

        set index [expr {$first + $chain}]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "stitch: no port scan_in\[$index\] or scan_out\[$index\]" }

        set net [scan_net $scan_in]
        foreach item $order {
            set inst [lindex $item 0]
            [$inst findITerm SCD] connect $net
            set net [scan_output_net $inst]
        }
        free_scan_output $scan_out
        $scan_out connect $net
        lappend lengths [llength $order]
    }
    return $lengths
}

# Worst slew on the scan-enable tree, from the scan_en port through buffers and inverters to the scan enables, and
# the largest load on one of its nets, at the slow corner of the functional mode where the session has one
proc scan_enable_summary {} {
    set scene [sta::cmd_scene]
    foreach candidate [sta::scenes] {
        if {[$candidate name] in {func_slow slow}} {
            set scene $candidate
            break
        }
    }

    set nets [get_nets -of_objects [get_ports scan_en]]
    set count 0
    set loads 0
    set worst_slew 0.0
    set slew_pin ""
    set worst_load 0.0
    set load_net ""
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            incr count
            set load [expr {[$net capacitance $scene max] * 1e15}]
            if {$load > $worst_load} {
                set worst_load $load
                set load_net $net
            }
            foreach pin [get_pins -of_objects $net] {
                set slew [get_property $pin slew_max]
                if {$slew > $worst_slew} {
                    set worst_slew $slew
                    set slew_pin $pin
                }
                if {[get_property $pin direction] ne "input"} continue
                set cell [get_cells -of_objects $pin]
                if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
                    set output [get_pins -of_objects $cell -filter "direction == output"]
                    lappend next {*}[get_nets -quiet -of_objects $output]
                } else {
                    incr loads
                }
            }
        }
        set nets $next
    }

    set driver [get_pins -quiet -of_objects $load_net -filter "direction == output"]
    set driver_name [expr {[llength $driver] ? "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])" : "scan_en"}]
    format "scan enable: %d nets, %d loads, worst slew %.3f ns at %s, worst load %.1f fF on %s" \
        $count $loads $worst_slew [get_full_name $slew_pin] $worst_load $driver_name
}
