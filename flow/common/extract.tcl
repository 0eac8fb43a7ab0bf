# Extraction of a routed level at each corner, made as the sign-off makes it

# Cut resistances in ohms from the kit's technology LEF. Via3's value is commented out there, so it takes the value
# of the other thin vias.
set kit_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Maximum RC for the slow corner and minimum RC for the fast one: the nominal capacitance scaled by the factors that
# the sign-off's own SPEF files give in their C_UNIT lines.
array set kit_rc_scale {slow 1.12 typ 1.0 fast 0.88}

# One extraction, written as PREFIX_CORNER.spef for every corner
proc extract_corners {prefix} {
    global kit_platform kit_cut_ohms kit_rc_scale
    set tech [ord::get_db_tech]
    foreach {layer ohms} $kit_cut_ohms {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef ${prefix}_typ.spef

    set handle [open ${prefix}_typ.spef]
    set nominal [read $handle]
    close $handle
    foreach corner {slow fast} {
        set scaled $nominal
        if {![regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT $kit_rc_scale($corner) PF\n" scaled]} {
            error "no C_UNIT line of 1 PF in ${prefix}_typ.spef"
        }
        set handle [open ${prefix}_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
    }
}

# Each corner's file under the corner's name, for define_scene -spef
proc read_corner_parasitics {prefix corners} {
    foreach corner $corners {
        read_spef -name $corner ${prefix}_$corner.spef
    }
}
