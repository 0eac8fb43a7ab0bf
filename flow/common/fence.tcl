# Regions that hold port flops at their pins and SRAM read flops at their SRAMs

proc is_flop {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

# Flops that a net reaches through at most two buffers or inverters, as data
proc flops_after {net {depth 2}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {$depth > 0 && [is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[flops_after [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# The flop that drives a net, through at most two buffers or inverters
proc flop_before {net {depth 2}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} { return $inst }
        if {$depth > 0 && [is_repeater $inst]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} { return [flop_before [$in getNet] [expr {$depth - 1}]] }
            }
        }
    }
    return "NULL"
}

# The flops on a port: those that an input loads, or the one that drives an output
proc port_flops {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return {} }
    if {[$bterm getIoType] eq "INPUT"} { return [lsort -unique [flops_after $net]] }
    set flop [flop_before $net]
    expr {$flop eq "NULL" ? {} : [list $flop]}
}

# The flops that an instance's outputs load directly
proc read_flops {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[flops_after [$iterm getNet] 1]
        }
    }
    lsort -unique $found
}

# Keeps the instances inside a box, given in microns; other cells may share it.
proc fence {name instances box} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $unit)} }] west south east north
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $west $south $east $north
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
    return [llength $instances]
}

# The die edge nearest a placed port
proc port_side {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    lindex [lsort -stride 2 -index 1 -real $gaps] 0
}

# Standard cells by unit. The registers carry their unit's name prefix, and each other cell takes the unit that
# most of its neighbours on small signal nets have, a few rounds outwards from the registers.
proc unit_cells {prefixes {rounds 30}} {
    set block [ord::get_db_block]
    set units [dict create]
    set open {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set name [string map {\\ {}} [$inst getName]]
        set found ""
        foreach {unit prefix} $prefixes {
            if {[string first $prefix $name] == 0} {
                set found $unit
                break
            }
        }
        if {$found ne ""} {
            set unit_of($inst) $found
        } else {
            lappend open $inst
        }
    }

    foreach inst $open {
        set neighbours($inst) {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
            foreach pin [$net getITerms] {
                if {[$pin getInst] ne $inst} { lappend neighbours($inst) [$pin getInst] }
            }
        }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set found {}
        foreach inst [array names neighbours] {
            set votes [dict create]
            foreach other $neighbours($inst) {
                if {[info exists unit_of($other)]} { dict incr votes $unit_of($other) }
            }
            if {[dict size $votes] == 0} continue
            lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
        if {$found eq {}} break
        foreach {inst unit} $found {
            set unit_of($inst) $unit
            unset neighbours($inst)
        }
    }

    foreach {inst unit} [array get unit_of] {
        dict lappend units $unit $inst
    }
    dict set units none [array names neighbours]
    return $units
}
