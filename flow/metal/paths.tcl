# Setup and hold slack at the pins that the metal-only fix moved, on a level's final database and extraction, in
# every scene of the flow's final timing (PATHS_LEVEL part or top, PATHS_DB, PATHS_SPEF: the extraction's prefix)

set level $::env(PATHS_LEVEL)
source flow/$level/config.tcl
source flow/common/kit.tcl
source flow/common/extract.tcl
source flow/$level/scenes.tcl

if {$level eq "part"} {
    read_kit_corners {slow fast}
    read_db $::env(PATHS_DB)
    load_part_scenes $::env(PATHS_SPEF)
    set pins {}
    foreach link {0 1 2 3 4 5} {
        lappend pins "g_link\\\[$link\\\].u_link.u_id_check.item\\\[8\\\]\$_DFFE_PP0P_/D"
    }
} else {
    read_top_corners {slow fast}
    read_db $::env(PATHS_DB)
    load_top_scenes $::env(PATHS_SPEF)
    set pins [list {u_apb.answer_error$_DFF_P_/D} {u_apb.answer_rdata\[0\]$_DFF_P_/D} {u_apb.answer_rdata\[1\]$_DFF_P_/D}]
}

foreach pin $pins {
    set object [get_pins $pin]
    if {[llength $object] != 1} { error "paths: no pin $pin" }
    set slacks {}
    foreach delay {max min} {
        set worst ""
        foreach path [find_timing_paths -to $object -path_delay $delay -group_path_count 10] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq ""} { error "paths: no $delay path to $pin" }
        lappend slacks [format %.3f $worst]
    }
    puts "paths: [get_full_name $object] setup [lindex $slacks 0] hold [lindex $slacks 1] ns"
}
