# IHP SG13G2 views and routing setup shared by both levels
#
# The standard cells come from the OpenROAD platform, whose views the sign-off reads, and the SRAMs from the kit.

set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_macros {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
array set kit_corner {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_kit_lefs {} {
    global kit_platform kit_sram kit_macros
    read_lef $kit_platform/lef/sg13g2_tech.lef
    read_lef $kit_platform/lef/sg13g2_stdcell.lef
    foreach macro $kit_macros {
        read_lef $kit_sram/lef/$macro.lef
    }
}

proc read_kit_libs {corner} {
    global kit_platform kit_sram kit_macros kit_corner
    lassign $kit_corner($corner) cells sram
    read_liberty $kit_platform/lib/sg13g2_stdcell_$cells.lib
    foreach macro $kit_macros {
        read_liberty $kit_sram/lib/${macro}_$sram.lib
    }
}

# Liberty of several corners, each file read once, for scenes that pair a corner with a mode
proc read_kit_corners {corners} {
    global kit_platform kit_sram kit_macros kit_corner kit_corner_files
    foreach corner $corners {
        lassign $kit_corner($corner) cells sram
        set files [list $kit_platform/lib/sg13g2_stdcell_$cells.lib]
        foreach macro $kit_macros {
            lappend files $kit_sram/lib/${macro}_$sram.lib
        }
        foreach file $files {
            read_liberty $file
        }
        set kit_corner_files($corner) $files
    }
}

# One scene for each mode and corner, named MODE_CORNER, once the modes' constraints are read. With extracted
# parasitics, each scene times its corner's file (read_corner_parasitics).
proc define_kit_scenes {modes corners {extracted 0}} {
    global kit_corner_files
    foreach mode $modes {
        foreach corner $corners {
            set parasitics [expr {$extracted ? [list -spef $corner] : {}}]
            define_scene ${mode}_$corner -mode $mode -liberty $kit_corner_files($corner) {*}$parasitics
        }
    }
}

# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 get 0.48 um across and 0.42 um along.
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Wire values and signal layers from the platform's own file, which reads them from the environment
proc set_kit_parasitics {signal_layers} {
    global kit_platform
    lassign [split $signal_layers -] ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
    source $kit_platform/setRC.tcl
}

# Every flop as its scan twin
array set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Standard-cell area in um2, with every flop counted as its scan twin, and macro area, of the loaded block
proc block_areas {} {
    global scan_twin
    set db [ord::get_db]
    set block [ord::get_db_block]
    set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[info exists scan_twin([$master getName])]} {
            set master [$db findMaster $scan_twin([$master getName])]
        }
        set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE"} {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

# The same areas of a netlist file that is not loaded, from its cell instances. Cells without a view (a hardened
# block that is not yet built) are left out and returned by name.
proc netlist_areas {file} {
    global scan_twin
    set db [ord::get_db]
    set um2 [expr {double([[$db getTech] getDbUnitsPerMicron]) ** 2}]
    set cells 0.0
    set macros 0.0
    set missing {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {![regexp {^\s+([A-Za-z_]\w*)\s+\S+\s*\($} $line -> name]} continue
        if {[info exists scan_twin($name)]} { set name $scan_twin($name) }
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            lappend missing $name
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE"} {
            set cells [expr {$cells + $area}]
        }
    }
    close $handle
    list $cells $macros [lsort -unique $missing]
}
