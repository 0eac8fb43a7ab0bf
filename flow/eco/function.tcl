# Functional ECO on a routed level: fan-in cones from the new netlist, new registers, sweep and spare cells
#
# The edits file of scripts/eco_cones.py calls the first procs below, which only collect its records.
# eco_function then applies them to the loaded database.

set eco_records [dict create peers {} registers {} cells {} outputs {} inputs {} endpoints {}]

proc eco_peers {index names} { dict set ::eco_records peers $index $names }
proc eco_register {name master clocks resets} { dict lappend ::eco_records registers [list $name $master $clocks $resets] }
proc eco_cell {name master} { dict lappend ::eco_records cells [list $name $master] }
proc eco_output {cell pin net} { dict lappend ::eco_records outputs [list $cell $pin $net] }
proc eco_input {cell pin source} { dict lappend ::eco_records inputs [list $cell $pin $source] }
proc eco_endpoint {kind name pin source} { dict lappend ::eco_records endpoints [list $kind $name $pin $source] }

# Names
proc eco_escape {name} { string map {[ \\[ ] \\]} $name }
proc eco_short {name} { regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} }
proc eco_is_flop {master} { regexp {^sg13g2_s?dfrbpq?_\d$} $master }
proc eco_is_logic {master} {
    expr {[string match sg13g2_* $master] && ![eco_is_flop $master] && ![regexp {^sg13g2_s?l[ag]cp_} $master]
        && ![string match sg13g2_fill* $master] && $master ne "sg13g2_antennanp"}
}
proc eco_is_buffer {master} { regexp {^sg13g2_buf_\d+$} $master }

proc eco_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [eco_escape $name]] }
    if {$inst eq "NULL"} { error "eco: no cell $name in the database" }
    return $inst
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc eco_iterm_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [eco_net $name]
        $iterm connect $net
    }
    return $net
}

proc eco_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    list $x $y
}

proc eco_bterm_xy {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
    }
    expr {$loads + [llength [$net getBTerms]]}
}

# A boundary source of the edits file as the net that carries it in the database, with the place it comes from
proc eco_source {source} {
    lassign $source kind name pin
    set block [ord::get_db_block]
    switch $kind {
        net {
            return [list [$block findNet $name] {}]
        }
        register {
            set inst [dict get $::eco_register_cells $name]
            set iterm [$inst findITerm $pin]
            return [list [eco_iterm_net $iterm [eco_escape $name]] [eco_xy $iterm]]
        }
        pin {
            set iterm [[eco_find_inst $name] findITerm $pin]
            return [list [eco_iterm_net $iterm "eco_net_[regsub -all {[^A-Za-z0-9]+} $name/$pin _]"] [eco_xy $iterm]]
        }
        database {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [eco_escape $name]] }
            if {$net eq "NULL"} { error "eco: no net $name in the database" }
            return [list $net [eco_driver_xy $net]]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: no port $name" }
            return [list [$bterm getNet] [eco_bterm_xy $bterm]]
        }
        tie {
            set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_[incr ::eco_ties]"]
            set net [odb::dbNet_create $block "eco_net_tie_$::eco_ties"]
            [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
            lappend ::eco_new_cells [$tie getName]
            return [list $net {}]
        }
    }
    error "eco: source $source"
}

# An endpoint whose new source is the net that it is on already, or a tie cell of the same value, stays as it is.
proc eco_same_source {net source} {
    if {$net eq "NULL"} { return 0 }
    lassign $source kind name
    if {$kind eq "database"} {
        set name [string map {\\ {}} $name]
        return [expr {[string map {\\ {}} [$net getName]] eq $name}]
    }
    if {$kind ne "tie"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {[[[$iterm getInst] getMaster] getName] eq ($name ? "sg13g2_tiehi" : "sg13g2_tielo")}]
        }
    }
    return 0
}

# Nets whose pins changed, by name, so that their wires are taken off before routing
proc eco_touch {net} {
    if {$net ne "NULL"} { dict set ::eco_touched [$net getName] 1 }
}

# Old logic left without loads, removed from the given nets backwards. Returns the count of cells by master.
proc eco_sweep {names base} {
    set block [ord::get_db_block]
    set removed [dict create]
    while {[llength $names] > 0} {
        set names [lassign $names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set driver "NULL"
        set loads 0
        set diodes {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$master getName] eq "sg13g2_antennanp"} {
                lappend diodes [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} continue
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $base [$inst getName]] || ![eco_is_logic $master]} continue
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL"} {
                    lappend names [$input getName]
                    eco_touch $input
                }
            }
            dict incr removed $master
            odb::dbInst_destroy $inst
        }
        foreach diode $diodes {
            dict incr removed sg13g2_antennanp
            odb::dbInst_destroy $diode
        }
        dict unset ::eco_touched $name
        odb::dbNet_destroy $net
    }
    return $removed
}

# Where each chain's flops are, and the scan input pin that follows each flop. A chain that runs into a block is
# traced up to it.
proc eco_scan_next {net} {
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { return $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
            if {[eco_is_buffer $master] || [string match sg13g2_dlygate* $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
    }
    return "NULL"
}

proc eco_scan_chains {} {
    set block [ord::get_db_block]
    set chains [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        set length 0
        while {$net ne "NULL"} {
            set next [eco_scan_next $net]
            if {$next eq "NULL" || [string match *dbBTerm* $next]} break
            set inst [$next getInst]
            dict set chains [$inst getName] $index
            set net [[$inst findITerm Q] getNet]
            if {[incr length] > 100000} { error "eco: chain $index loops" }
        }
    }
    return $chains
}

# Places for the new cells, each at the mean of its connections, the fixed ones included. Anchored cells keep
# the place they are given.
proc eco_positions {fixed links anchored} {
    set block [ord::get_db_block]
    lassign [list 0 0 0] sum_x sum_y count
    dict for {name points} $fixed {
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
    }
    set middle [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
    set places $anchored
    foreach name $::eco_movable {
        if {[dict exists $anchored $name]} continue
        set points [expr {[dict exists $fixed $name] ? [dict get $fixed $name] : {}}]
        if {[llength $points] == 0} {
            dict set places $name $middle
            continue
        }
        lassign {0 0} x y
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    for {set round 0} {$round < 60} {incr round} {
        set next $anchored
        foreach name $::eco_movable {
            if {[dict exists $anchored $name]} continue
            set points [expr {[dict exists $fixed $name] ? [dict get $fixed $name] : {}}]
            if {[dict exists $links $name]} {
                foreach other [dict get $links $name] { lappend points [dict get $places $other] }
            }
            if {[llength $points] == 0} {
                dict set next $name [dict get $places $name]
                continue
            }
            lassign {0 0} x y
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
        set places $next
    }
    return $places
}

# The copies of a net that the start's buffers made, with the net itself first. Buffers of the new cones are no
# copies: a cone input moved behind one of them could close a loop.
proc eco_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $::eco_base [$inst getName]] && [eco_is_buffer [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && [$output getSigType] eq "SIGNAL"} { lappend copies $output }
            }
        }
    }
    return $copies
}

proc eco_driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [eco_xy $iterm] }
    }
    foreach bterm [$net getBTerms] { return [eco_bterm_xy $bterm] }
    return {}
}

# Moves a load to the nearest buffered copy of its net that has room for it under the fanout limit
proc eco_nearest_copy {iterm place limit} {
    set net [$iterm getNet]
    set best $net
    set best_cost ""
    foreach copy [eco_copies $net] {
        set xy [eco_driver_xy $copy]
        if {$xy eq ""} continue
        set cost [eco_distance $xy $place]
        set loads [expr {[eco_loads $copy] + ($copy eq $net ? 0 : 1)}]
        if {$loads > $limit} { set cost [expr {$cost + 1e12}] }
        if {$best_cost eq "" || $cost < $best_cost} {
            set best $copy
            set best_cost $cost
        }
    }
    if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        eco_touch $best
        return 1
    }
    return 0
}

# A net for a new register's clock, reset or scan enable pin: the nearest register's with room under the fanout
# limit, or else a new buffer beside the nearest full one, on the same input net. Every clock leaf of the tree
# drives 8 registers, which is the kit's fanout limit.
proc eco_branch {label pin near place} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    foreach item [expr {$pin in $::eco_own_branch_pins ? {} : $near}] {
        lassign $item register distance
        if {$distance > $::eco_branch_reach * $units} break
        set net [[$register findITerm $pin] getNet]
        if {$net ne "NULL" && [eco_loads $net] < 8} {
            puts [format "eco: %s %s from a register %.1f um away" $label $pin [expr {$distance / double($units)}]]
            return $net
        }
    }
    foreach {net xy} $::eco_branches($pin) {
        if {[eco_loads $net] < 8 && [eco_distance $xy $place] <= $::eco_branch_reach * $units} {
            puts "eco: $label $pin from the new buffer on [$net getName]"
            return $net
        }
    }
    foreach item $near {
        lassign $item register distance
        set net [[$register findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![eco_is_buffer [[$driver getMaster] getName]]} continue
        set parent [[$driver findITerm A] getNet]
        if {[eco_loads $parent] >= 8} continue
        set name "eco_[string tolower $pin]_[incr ::eco_buffers]"
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        set branch [odb::dbNet_create $block "eco_net_[string tolower $pin]_$::eco_buffers"]
        $branch setSigType [$net getSigType]
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $branch
        $buffer setLocation {*}[lmap value $place {expr {int($value)}}]
        $buffer setPlacementStatus PLACED
        lappend ::eco_new_cells $name
        eco_touch $parent
        lappend ::eco_branches($pin) $branch $place
        puts [format "eco: %s %s from a new %s on %s, beside a register %.1f um away" $label $pin [[$driver getMaster] getName] \
            [$parent getName] [expr {$distance / double($units)}]]
        return $branch
    }
    error "eco: no $pin net with room, and no buffer to copy"
}

# Applies the collected edits. Returns the counts for the summary.
# Half the loads of a buffer's net, the farther half from it, move to a new buffer of the same cell beside them,
# fed from the buffer's input net
proc eco_split {driver_name} {
    set block [ord::get_db_block]
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL"} { error "eco: no cell $driver_name to split" }
    set output [[$driver findITerm X] getNet]
    set input [[$driver findITerm A] getNet]
    set origin [eco_xy [$driver findITerm X]]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm [eco_distance [eco_xy $iterm] $origin]] }
    }
    set loads [lsort -real -index 1 $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set index [incr ::eco_splits]
    set buffer [odb::dbInst_create $block [$driver getMaster] "eco_split_$index"]
    set net [odb::dbNet_create $block "eco_net_split_$index"]
    $net setSigType [$output getSigType]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach item $moved {
        set iterm [lindex $item 0]
        lassign [eco_xy $iterm] load_x load_y
        set x [expr {$x + $load_x / [llength $moved]}]
        set y [expr {$y + $load_y / [llength $moved]}]
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    foreach touched [list $input $output $net] { eco_touch $touched }
    puts "eco: [llength $moved] of [llength $loads] loads of $driver_name moved to eco_split_$index"
    return "eco_split_$index"
}

proc eco_function {} {
    global scan_twin eco_records
    set db [ord::get_db]
    set block [ord::get_db_block]
    set ::eco_touched [dict create]
    set ::eco_new_cells {}
    set ::eco_ties 0
    set ::eco_buffers 0
    array set ::eco_branches {CLK {} RESET_B {} SCE {}}

    set base [dict create]
    set ::eco_register_cells [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        dict set base [$inst getName] 1
        dict set ::eco_base [$inst getName] 1
        if {[eco_is_flop $master]} { dict set ::eco_register_cells [eco_short [$inst getName]] $inst }
    }

    # New registers as scan twins
    set registers {}
    foreach record [dict get $eco_records registers] {
        lassign $record name master clocks resets
        set inst [odb::dbInst_create $block [$db findMaster $scan_twin($master)] [eco_escape $name]]
        set short [eco_short $name]
        dict set ::eco_register_cells $short $inst
        lappend registers [list $short $inst [dict create CLK $clocks RESET_B $resets SCE all]]
        lappend ::eco_new_cells [$inst getName]
        eco_iterm_net [$inst findITerm Q] [eco_escape $short]
    }

    # Cone cells and their outputs
    foreach record [dict get $eco_records cells] {
        lassign $record name master
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        if {$inst eq "NULL"} { error "eco: cell $name exists already" }
        lappend ::eco_new_cells $name
    }
    foreach record [dict get $eco_records outputs] {
        lassign $record cell pin name
        if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
        [[$block findInst $cell] findITerm $pin] connect [odb::dbNet_create $block $name]
    }

    # Cone inputs, each on the boundary net's root for now, and the places that pull each new cell
    set producers [dict create]
    foreach record [dict get $eco_records outputs] {
        dict set producers [list net [lindex $record 2]] [lindex $record 0]
    }
    foreach record $registers {
        dict set producers [list register [lindex $record 0] Q] [[lindex $record 1] getName]
    }
    set fixed [dict create]
    set links [dict create]
    set boundary {}
    foreach record [dict get $eco_records inputs] {
        lassign $record cell pin source
        lassign [eco_source $source] net xy
        set iterm [[$block findInst $cell] findITerm $pin]
        $iterm connect $net
        eco_touch $net
        set source [list {*}$source]
        if {[dict exists $producers $source]} {
            set producer [dict get $producers $source]
            dict lappend links $cell $producer
            dict lappend links $producer $cell
        } elseif {$xy ne ""} {
            dict lappend fixed $cell $xy
            lappend boundary [list $iterm $cell]
        }
    }

    # Endpoints onto the new cones; their old nets are swept
    set old {}
    foreach record [dict get $eco_records endpoints] {
        lassign $record kind name pin source
        set source [list {*}$source]
        set inst [expr {$kind eq "register" ? [dict get $::eco_register_cells $name] : [eco_find_inst $name]}]
        set iterm [$inst findITerm $pin]
        set previous [$iterm getNet]
        if {[eco_same_source $previous $source]} continue
        if {$previous ne "NULL"} {
            lappend old [$previous getName]
            eco_touch $previous
            $iterm disconnect
        }
        lassign [eco_source $source] net xy
        $iterm connect $net
        eco_touch $net
        set endpoint [expr {[dict exists $base [$inst getName]] ? "" : [$inst getName]}]
        set producer [expr {[dict exists $producers $source] ? [dict get $producers $source] : ""}]
        if {$endpoint ne "" && $producer ne ""} {
            dict lappend links $endpoint $producer
            dict lappend links $producer $endpoint
        } elseif {$endpoint ne ""} {
            dict lappend fixed $endpoint $xy
            lappend boundary [list $iterm $endpoint]
        } elseif {$producer ne ""} {
            dict lappend fixed $producer [eco_xy $iterm]
        } else {
            lappend boundary [list $iterm [eco_xy $iterm]]
        }
    }
    set removed [eco_sweep $old $base]

    # Places, then the nearest buffered copy of each boundary net
    set ::eco_movable {}
    foreach name $::eco_new_cells {
        if {![string match eco_tie_* $name]} { lappend ::eco_movable $name }
    }
    # A new register stands at the middle of the registers of its own module, where the RTL puts it.
    set anchored [dict create]
    foreach record $registers {
        lassign $record short inst
        set module [string range $short 0 [expr {[string last . $short] - 1}]]
        lassign {0 0 0} x y count
        dict for {name other} $::eco_register_cells {
            if {[string first $module. $name] == 0 && [dict exists $base [$other getName]]} {
                lassign [$other getLocation] left bottom
                set x [expr {$x + $left}]
                set y [expr {$y + $bottom}]
                incr count
            }
        }
        if {$count > 0} { dict set anchored [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]] }
    }
    set places [eco_positions $fixed $links $anchored]
    foreach name $::eco_movable {
        lassign [dict get $places $name] x y
        set inst [$block findInst $name]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    foreach record $registers {
        set inst [lindex $record 1]
        puts [format "eco: %s placed at %.1f %.1f um" [lindex $record 0] \
            {*}[lmap value [dict get $places [$inst getName]] {expr {$value / double([$block getDbUnitsPerMicron])}}]]
    }
    set copied 0
    foreach item $boundary {
        lassign $item iterm place
        if {[dict exists $places $place]} { set place [dict get $places $place] }
        incr copied [eco_nearest_copy $iterm $place 8]
    }

    # Clock, reset and scan enable of the nearest register on the same nets, with room under the fanout limit
    foreach record $registers {
        lassign $record short inst groups
        set place [dict get $places [$inst getName]]
        dict for {pin group} $groups {
            set near {}
            set peers [expr {$group eq "all" ? [dict keys $::eco_register_cells] : [dict get $eco_records peers $group]}]
            foreach peer $peers {
                if {![dict exists $::eco_register_cells $peer]} continue
                set other [dict get $::eco_register_cells $peer]
                if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
                lappend near [list $other [eco_distance [$other getLocation] $place]]
            }
            set chosen [eco_branch $short $pin [lsort -real -index 1 $near] $place]
            [$inst findITerm $pin] connect $chosen
            eco_touch $chosen
        }
    }

    # Each new register joins a chain after a flop near it. A chain that has taken more of them counts as further
    # away, by eco_chain_step a register, so that the chains stay balanced.
    set chains [expr {[llength $registers] > 0 ? [eco_scan_chains] : {}}]
    set added [dict create]
    set units [$block getDbUnitsPerMicron]
    foreach record $registers {
        lassign $record short inst
        set place [dict get $places [$inst getName]]
        set near {}
        dict for {name chain} $chains {
            set flop [$block findInst $name]
            set count [expr {[dict exists $added $chain] ? [dict get $added $chain] : 0}]
            set cost [expr {[eco_distance [$flop getLocation] $place] + $count * $::eco_chain_step * $units}]
            lappend near [list $flop $chain $cost]
        }
        set choice ""
        foreach item [lsort -real -index 2 $near] {
            lassign $item flop chain
            set next [eco_scan_next [[$flop findITerm Q] getNet]]
            if {![string match *dbBTerm* $next]} {
                set choice [list $flop $chain $next]
                break
            }
        }
        lassign $choice flop chain next
        set net [$next getNet]
        [$inst findITerm SCD] connect $net
        $next disconnect
        $next connect [[$inst findITerm Q] getNet]
        eco_touch $net
        dict incr added $chain
        dict set chains [$inst getName] $chain
        puts "eco: $short in chain $chain after [$flop getName]"
    }

    set cells [llength $::eco_new_cells]
    list $cells $removed $copied
}

# Spare groups, inputs on tie cells and outputs open, placed at the middle of the cells whose names begin with
# a group's prefix
proc eco_spares {groups cells tie_fanout} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set spares {}
    set area 0.0
    set index 0
    foreach {label prefix} $groups {
        lassign {0 0 0} x y count
        foreach inst [$block getInsts] {
            if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
                lassign [$inst getLocation] left bottom
                set x [expr {$x + $left}]
                set y [expr {$y + $bottom}]
                incr count
            }
        }
        if {$count == 0} { error "eco: no cell name begins with $prefix for spares" }
        set place [list [expr {$x / $count}] [expr {$y / $count}]]

        set group {}
        set ties 0
        set tie_net "NULL"
        set tie_loads $tie_fanout
        foreach master $cells {
            set name "eco_spare_${index}_[llength $group]"
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            lappend group $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$tie_loads >= $tie_fanout} {
                    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "eco_spare_${index}_tie$ties"]
                    set tie_net [odb::dbNet_create $block "eco_net_spare_${index}_tie$ties"]
                    [$tie findITerm L_LO] connect $tie_net
                    $tie setDoNotTouch 1
                    lappend group $tie
                    incr ties
                    set tie_loads 0
                }
                $iterm connect $tie_net
                incr tie_loads
            }
            if {![eco_is_flop $master]} { $inst setDoNotTouch 1 }
        }
        foreach inst $group {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / $um2}]
            lappend spares [$inst getName]
        }
        puts [format "spares: group %d near %s, %d cells" $index $label [llength $group]]
        incr index
    }
    puts [format "spares: %d groups, %d cells, %.1f um2" $index [llength $spares] $area]
    return $spares
}

# Start cells locked and dont_touch, and so are the nets among them alone, so that repair and legalization change
# only the new logic and the nets that it shares with the start. The cells stay locked in the database, because the
# timing ECO stage after this one moves the neighbours of a cell that it sizes up or puts in.
proc eco_lock {base} {
    set block [ord::get_db_block]
    set ::eco_held_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $base [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::eco_held_cells $inst
        }
    }
    set ::eco_held_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} continue
        set start 1
        foreach iterm [$net getITerms] {
            if {![dict exists $base [[$iterm getInst] getName]]} {
                set start 0
                break
            }
        }
        if {$start} {
            $net setDoNotTouch 1
            lappend ::eco_held_nets $net
        }
    }
}

proc eco_release {} {
    foreach inst $::eco_held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $::eco_held_nets {
        $net setDoNotTouch 0
    }
    set ::eco_held_cells {}
    set ::eco_held_nets {}
}

# Start cells against the cells now, fill left out
proc eco_compare {start spares} {
    set block [ord::get_db_block]
    set counts [dict create added 0 spares 0 removed 0 resized 0 moved 0]
    set now [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill* $master]} continue
        dict set now $name 1
        if {![dict exists $start $name]} {
            dict incr counts [expr {$name in $spares ? "spares" : "added"}]
            continue
        }
        lassign [dict get $start $name] old_master location orient
        if {$old_master ne $master} { dict incr counts resized }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            dict incr counts moved
            puts "eco: moved $name $master from $location $orient to [$inst getLocation] [$inst getOrient]"
        }
    }
    dict for {name item} $start {
        if {![string match sg13g2_fill* [lindex $item 0]] && ![dict exists $now $name]} { dict incr counts removed }
    }
    dict with counts {
        puts "eco: against the start, $added cells added, $spares spares, $removed removed, $resized resized, $moved moved"
    }
    return $counts
}

# Wires of the nets whose pins changed, and of every net on a new, resized or moved cell
proc eco_clear_wires {start} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name]} {
            lassign [dict get $start $name] master location orient
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { eco_touch $net }
        }
    }
    set cleared 0
    dict for {name -} $::eco_touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: [dict size $::eco_touched] nets to route again ($cleared still wired)"
}
