# Metal-only fix on a routed level: spare cells taken by name, pins moved between nets, the changed nets routed
# again with every cell in place

set ::metal_nets [dict create]
set ::metal_taken {}

proc metal_touch {net} {
    if {$net ne "NULL"} { dict set ::metal_nets [$net getName] 1 }
}

proc metal_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "metal: no net $name" }
    return $net
}

proc metal_pin {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "metal: no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: $inst_name has no pin $pin" }
    return $iterm
}

# A spare of the given cell whose inputs are all on tie nets and whose output is open. Its inputs are taken off
# the ties.
proc metal_take {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal: no spare $name" }
    if {[[$inst getMaster] getName] ne $master} {
        error "metal: $name is a [[$inst getMaster] getName], not a $master"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { error "metal: spare $name drives [$net getName]" }
            continue
        }
        if {$net eq "NULL" || ![string match eco_net_spare_*_tie* [$net getName]]} {
            error "metal: spare $name has [$iterm getMTerm] on [expr {$net eq {NULL} ? {nothing} : [$net getName]}]"
        }
        metal_touch $net
        $iterm disconnect
    }
    lappend ::metal_taken $name
    return $name
}

# Connects a pin to a net, taking it off the net that it was on
proc metal_connect {inst_name pin net_name} {
    set iterm [metal_pin $inst_name $pin]
    set net [metal_find_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        metal_touch $old
        $iterm disconnect
    }
    $iterm connect $net
    metal_touch $net
}

# A new net on a spare's output
proc metal_output {inst_name pin net_name} {
    set block [ord::get_db_block]
    if {[$block findNet $net_name] ne "NULL"} { error "metal: net $net_name exists" }
    set net [odb::dbNet_create $block $net_name]
    [metal_pin $inst_name $pin] connect $net
    metal_touch $net
    return $net_name
}

proc metal_pin_net {inst_name pin} {
    set net [[metal_pin $inst_name $pin] getNet]
    if {$net eq "NULL"} { error "metal: $inst_name/$pin is open" }
    return [$net getName]
}

# The tie-low net of a spare group that still has a free place under the tie fanout
proc metal_group_tie_low {group} {
    foreach index {0 1 2 3} {
        set net [[ord::get_db_block] findNet "eco_net_spare_${group}_tie$index"]
        if {$net ne "NULL" && [llength [$net getITerms]] <= $::spare_tie_fanout} {
            return [$net getName]
        }
    }
    error "metal: group $group has no tie-low net with room"
}

# Every cell with its master, place and orientation, fill included
proc metal_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc metal_compare {start} {
    set final [metal_cells]
    lassign {0 0 0 0} added removed resized moved
    dict for {name record} $final {
        if {![dict exists $start $name]} { incr added; continue }
        lassign [dict get $start $name] master location orient
        if {[lindex $record 0] ne $master} { incr resized }
        if {[lindex $record 1] ne $location || [lindex $record 2] ne $orient} { incr moved }
    }
    dict for {name -} $start {
        if {![dict exists $final $name]} { incr removed }
    }
    puts "metal: against the start, $added cells added, $removed removed, $resized resized, $moved moved"
    if {$added + $removed + $resized + $moved > 0} { error "metal: the base layers changed" }
}

# The changed nets' wires go, and the router routes them again between the given layers
proc metal_route {bottom top report} {
    set block [ord::get_db_block]
    set cleared 0
    dict for {name -} $::metal_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "metal: [dict size $::metal_nets] nets to route again ($cleared were wired)"
    global_route -end_incremental -allow_congestion
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report -verbose 1
    set handle [open $report]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    puts "route: $violations violations after the metal fix's detailed routing"
}

# The net of the nearest tie-high cell that drives fewer loads than the tie fanout
proc metal_tie_high_near {inst_name} {
    set block [ord::get_db_block]
    lassign [[$block findInst $inst_name] getLocation] x y
    set best ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
        set net [[$inst findITerm L_HI] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $::spare_tie_fanout} continue
        lassign [$inst getLocation] left bottom
        set distance [expr {abs($left - $x) + abs($bottom - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [$net getName] [$inst getName]] }
    }
    if {$best eq ""} { error "metal: no tie-high net with room" }
    lassign $best distance net inst
    puts [format "metal: tie-high for %s from %s, %.1f um away" $inst_name $inst \
        [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    metal_touch [$block findNet $net]
    return $net
}
