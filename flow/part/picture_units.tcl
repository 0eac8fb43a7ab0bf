# Placement picture of the partition, standard cells coloured by unit

source flow/part/config.tcl
source flow/common/kit.tcl

read_kit_lefs
# Another layout or picture file, such as the placed DEF, can be named in the environment.
set picture_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build/clu_part.def"}]
set picture_file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "doc/figures/clu_part_units.png"}]
read_def $picture_def

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($unit)}]
set die_height [expr {[$die yMax] / double($unit)}]

# Units by name prefix
set prefixes {
    link0 g_link\[0\].
    link1 g_link\[1\].
    link2 g_link\[2\].
    link3 g_link\[3\].
    link4 g_link\[4\].
    link5 g_link\[5\].
    reader u_reader.
    trig u_trig_table.
    regs u_regs.
    done u_done.
}

# Logic cells only, macros and physical cells apart
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    lappend cells $name
    set plain [string map {\\ {}} $name]
    foreach {group prefix} $prefixes {
        if {[string first $prefix $plain] == 0} {
            set unit_of($name) $group
            break
        }
    }
}
puts "picture: [llength $cells] cells, [array size unit_of] named"

# Neighbours over signal nets of small fanout
set clock_tree {}
foreach name $cells {
    if {[info exists unit_of($name)]} {
        continue
    }
    if {[string match clkbuf_* $name]} {
        lappend clock_tree $name
        continue
    }
    set neighbours($name) {}
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 16} {
            continue
        }
        foreach pin $pins {
            set other [[$pin getInst] getName]
            if {$other ne $name} {
                lappend neighbours($name) $other
            }
        }
    }
}

# The synthesis names only the registers, so the unnamed logic and buffers take the unit that most of their
# neighbours have, a few rounds outwards from the registers.
for {set round 0} {$round < 30} {incr round} {
    set found {}
    foreach name [array names neighbours] {
        array unset votes
        foreach other $neighbours($name) {
            if {[info exists unit_of($other)]} {
                incr votes($unit_of($other))
            }
        }
        set best ""
        set best_votes 0
        foreach {group count} [array get votes] {
            if {$count > $best_votes} {
                set best $group
                set best_votes $count
            }
        }
        if {$best ne ""} {
            lappend found $name $best
        }
    }
    if {$found eq {}} {
        break
    }
    foreach {name group} $found {
        set unit_of($name) $group
        unset neighbours($name)
    }
    puts "picture: round $round, [expr {[llength $found] / 2}] cells placed in units"
}
puts "picture: [array size neighbours] cells in no unit, [llength $clock_tree] clock buffers"

# Units in the eight highlight colours, u_regs and u_done in the grey of the rest
set highlight {link0 0 link1 1 link2 2 link3 3 link4 4 link5 5 reader 6 trig 7}
set legend {
    "link 0" #00ff00 "link 1" #ffff00 "link 2" #00ffff "link 3" #ff00ff "link 4" #ff0000 "link 5" #00a000
    "u_reader" #a040a0 "u_trig_table" #6080ff "u_regs, u_done, clock tree" #c0c0c0
}

# Centres of u_regs and u_done for their labels
foreach {name group} [array get unit_of] {
    if {$group ni {regs done}} {
        continue
    }
    set box [[$block findInst $name] getBBox]
    lappend centre_x($group) [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    lappend centre_y($group) [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

# Legend strip below the die, about 1200 pixels across
set legend_height 130
set area [list 0 -$legend_height $die_width $die_height]

# The GUI stays open after an error, which would hang the batch run.
if {[catch {
    foreach {name group} [array get unit_of] {
        if {[dict exists $highlight $group]} {
            gui::highlight_inst $name [dict get $highlight $group]
        }
    }

    gui::fit
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    foreach group {regs done} text {u_regs u_done} {
        set x [expr {[tcl::mathop::+ {*}$centre_x($group)] / [llength $centre_x($group)]}]
        set y [expr {[tcl::mathop::+ {*}$centre_y($group)] / [llength $centre_y($group)]}]
        add_label -position [list $x $y] -color white -size 13 $text
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            regexp {g_link\\\[(\d)\\\]} [$inst getName] -> link
            add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]] -color white -size 11 "SRAM $link"
        }
    }
    set x 40
    foreach {text color} $legend {
        add_label -position [list $x [expr {-$legend_height / 2.0}]] -anchor "left center" -color $color -size 13 $text
        set x [expr {$x + 110 + 26 * [string length $text]}]
    }

    save_image -area $area -width 1200 $picture_file
} message]} {
    puts "picture: $message"
    exit 1
}
exit
