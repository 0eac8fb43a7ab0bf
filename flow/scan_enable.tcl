# A layout stage (LAYOUT_STAGE) with scan_en switching in the functional mode

# Under the case analysis on scan_en the router's timer gives every driver of the scan-enable tree a slew of zero, so
# its repairs never see the tree's long wires (run scan-enable-slew). Each read of the level's functional constraints
# is therefore followed by the layout's own addition, in the same mode.
rename read_sdc read_sdc_as_written
proc read_sdc {args} {
    uplevel 1 [list read_sdc_as_written {*}$args]
    if {[info exists ::sdc_func] && [lindex $args end] eq $::sdc_func} {
        uplevel 1 [list read_sdc_as_written {*}[lrange $args 0 end-1] constraints/scan_en_layout.sdc]
    }
}

source $::env(LAYOUT_STAGE)
