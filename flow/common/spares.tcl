# Spare cells for a later metal-only fix

# One group for each pair of a label and a name prefix, placed at the middle of the cells whose names begin with
# the prefix, for the legalizer to settle. Every input is on a tie-low net of the group, tie_fanout pins a tie cell,
# and every output is open. A fix takes the cells by name, eco_spare_GROUP_INDEX, where INDEX counts the group's
# cells and tie cells in the order of creation, as release 1.3's ECO made them.
#
# The combinational cells, the tie cells and their nets are dont_touch, so no repair removes or resizes them. The
# flop is not, because a dont_touch flop stops the tree builder. Its clock and reset are on the tie-low net like
# its data, as in release 1.3, whose sign-off accepted it, so it stays in reset, off the clock tree and off the
# scan chains.
proc place_spares {groups cells tie_fanout} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set spares 0
    set area 0.0
    set index 0
    foreach {label prefix} $groups {
        lassign {0 0 0} x y count
        foreach inst [$block getInsts] {
            if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} continue
            lassign [$inst getLocation] left bottom
            set x [expr {$x + $left}]
            set y [expr {$y + $bottom}]
            incr count
        }
        if {$count == 0} { error "spares: no cell name begins with $prefix" }
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]

        set group {}
        set tie_nets {}
        set ties 0
        set tie_net NULL
        set tie_loads $tie_fanout
        foreach name $cells {
            set master [$db findMaster $name]
            if {$master eq "NULL"} { error "spares: no cell $name in the library" }
            set inst [odb::dbInst_create $block $master "eco_spare_${index}_[llength $group]"]
            lappend group $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$tie_loads >= $tie_fanout} {
                    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "eco_spare_${index}_tie$ties"]
                    set tie_net [odb::dbNet_create $block "eco_net_spare_${index}_tie$ties"]
                    [$tie findITerm L_LO] connect $tie_net
                    $tie setDoNotTouch 1
                    lappend group $tie
                    lappend tie_nets $tie_net
                    incr ties
                    set tie_loads 0
                }
                $iterm connect $tie_net
                incr tie_loads
            }
            if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
        }

        foreach net $tie_nets {
            $net setDoNotTouch 1
        }
        foreach inst $group {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / $um2}]
        }
        puts [format "spares: group %d beside the %s (%d cells of %s) at %.1f, %.1f um, %d cells" $index $label \
            $count $prefix [expr {$x / sqrt($um2)}] [expr {$y / sqrt($um2)}] [llength $group]]
        incr spares [llength $group]
        incr index
    }
    puts [format "spares: %d groups, %d cells, %.1f um2" $index $spares $area]
}
