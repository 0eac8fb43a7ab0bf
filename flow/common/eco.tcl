# Timing ECO on a routed and filled level, shared by both levels

# Scenes whose worst setup or hold slack is under its margin, as "SCENE setup|hold SLACK"
proc eco_shortfalls {setup_margin hold_margin} {
    set shortfalls {}
    foreach scene [sta::scenes] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        if {$setup < $setup_margin} { lappend shortfalls [format "%s setup %.3f" [$scene name] $setup] }
        if {$hold < $hold_margin} { lappend shortfalls [format "%s hold %.3f" [$scene name] $hold] }
    }
    return $shortfalls
}

# Nothing to fix: the stage's files are the finish stage's, byte for byte, so that later steps see no change.
# A copy keeps the time of its source, so each gets the current time, or make would take the stage as out of date.
proc eco_keep {finish eco final} {
    set copies [list $finish.odb $eco.odb]
    foreach type {.def .v} {
        lappend copies $finish$type $final$type
    }
    foreach {source target} $copies {
        file copy -force $source $target
        file mtime $target [clock seconds]
    }
}

proc eco_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Hold ends that repair_timing leaves missing in every round (RSZ-0064) get one delay cell each, right in front
# of the pin.
proc eco_pad_hold {cell} {
    set pins [dict create]
    foreach scene [sta::scenes] {
        foreach end [find_timing_paths -path_delay min -scenes [$scene name] -slack_max 0 \
                -group_path_count 1000 -endpoint_path_count 1] {
            dict set pins [get_full_name [$end pin]] [$end pin]
        }
    }
    dict for {name pin} $pins {
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    }
    return [dict size $pins]
}

# Repair on the routed layout: the edits are legalized with every other cell locked, the wires of each net on a
# new, resized or moved cell are taken off, and the global routes of those nets are made again.
# Register ends of paths from input ports with less hold slack than the margin, in any scene, and at least 0.5 ns of
# setup slack, so that a delay cell fits. Ends on blocks are left to the blocks' own margins.
proc eco_port_hold_ends {margin} {
    set pins [dict create]
    if {$margin <= 0} { return $pins }
    foreach scene [sta::scenes] {
        foreach end [find_timing_paths -path_delay min -scenes [$scene name] -from [all_inputs] -slack_max $margin \
                -group_path_count 10000 -endpoint_path_count 1] {
            set pin [$end pin]
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[[$inst getMaster] isBlock]} continue
            dict set pins [get_full_name $pin] $pin
        }
    }
    dict for {name pin} $pins {
        set setup [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
        if {$setup ne "" && [sta::time_sta_ui [$setup slack]] < 0.5} { dict unset pins $name }
    }
    return $pins
}

proc eco_repair {setup_margin hold_margin hold_cell shortfalls {port_hold_margin 0}} {
    set block [ord::get_db_block]
    remove_fillers
    set before [eco_cells $block]

    global_route -start_incremental
    if {[lsearch -glob $shortfalls "* setup *"] >= 0} {
        repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    }
    if {[lsearch -glob $shortfalls "* hold *"] >= 0} {
        set hold_options [list -hold -hold_margin $hold_margin]
        run_hook eco_hold
        repair_timing {*}$hold_options
    }
    set padded [eco_pad_hold $hold_cell]
    dict for {name pin} [eco_port_hold_ends $port_hold_margin] {
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_port_hold -net_name eco_port_hold
        incr padded
    }

    # Legalize the edits only
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Wires of the touched nets
    set counts [dict create new 0 resized 0 moved 0]
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict incr counts new
        } else {
            lassign [dict get $before $name] master location orient
            if {$master ne [[$inst getMaster] getName]} {
                dict incr counts resized
            } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                dict incr counts moved
            } else {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
        }
    }
    set cleared 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    dict with counts {
        puts [format "eco: %d cells added (%d delay cells for missed hold), %d resized, %d moved, %d nets to route\
            again (%d still wired)" $new $padded $resized $moved [dict size $nets] $cleared]
    }

    global_route -end_incremental -allow_congestion -congestion_iterations 100
}

# Detailed routing of the ECO. It may stop on a pin without an access point (DRT-1231) on a net beside the edits,
# so the wires of the nets that the message names are taken off as well and the route is run once more.
proc eco_route {bottom top report} {
    set options [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report -verbose 1]
    if {[catch {detailed_route {*}$options} message]} {
        if {![string match *DRT-1231* $message]} { error $message }
        set block [ord::get_db_block]
        set cleared 0
        foreach word [regexp -all -inline {[^\s]+} $message] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
                if {$iterm ne "NULL"} { set net [$iterm getNet] }
            }
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        if {$cleared == 0} { error $message }
        puts "route: $cleared nets without pin access routed again"
        detailed_route {*}$options
    }

    set handle [open $report]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    puts "route: $violations violations after the ECO's detailed routing"
}
