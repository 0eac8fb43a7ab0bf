# Synthesis of one level with gatesyn.
#
# Words, as name=value: top, design (a design JSON with "files"), sdc, out (folder),
# threads, kit (ihp, the default, or sky130), and for a level that holds hardened blocks,
# box (module names) and box_lib (their slow Liberty views). Run from the repository's root.

foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} { error "synth.tcl: expected name=value, got '$word'" }
    lappend option($key) {*}$value
}
foreach key {top design sdc out} {
    if {![info exists option($key)]} { error "synth.tcl: $key=... is missing" }
}
set top $option(top)
set out $option(out)
set boxes [expr {[info exists option(box)] ? $option(box) : {}}]
set box_libs [expr {[info exists option(box_lib)] ? $option(box_lib) : {}}]
set threads [expr {[info exists option(threads)] ? $option(threads) : 4}]
set kit [expr {[info exists option(kit)] ? $option(kit) : "ihp"}]
file mkdir $out

# RTL file list
set handle [open $option(design)]
set text [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> quoted]} { error "synth.tcl: no \"files\" in $option(design)" }
set files [regexp -all -inline {[^"\s,]+} $quoted]

# Cell views of the OpenROAD platform, which the sign-off reads too, and the kit's SRAMs
switch -- $kit {
    ihp {
        set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
        set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
        set macros {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
        set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        set macro_corner slow_1p08V_125C
        set cell_lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
        set clock_gate sg13g2_slgcp_1
        set tie_cells {sg13g2_tiehi sg13g2_tielo}

        # Scan flops are swapped in by the layout, so synthesis must not use them as enable flops.
        # The two clock gates stay barred except where the wrappers instantiate them.
        set barred {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
    }
    sky130 {
        # The SRAM macro has a typical view only, so the reference is timed at the typical corner.
        set platform $::env(FLOW_HOME)/platforms/sky130hd
        set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
        set macros {sky130_sram_1kbyte_1rw1r_32x256_8}
        set cell_lib $platform/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
        set macro_corner TT_1p8V_25C
        set cell_lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef]
        set clock_gate sky130_fd_sc_hd__sdlclkp_1
        set tie_cells {sky130_fd_sc_hd__conb_1}

        # Scan flops and clock gates as on IHP, and the probe and power-domain cells that the platform bars
        set barred {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__sdlclkp*
            sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
    }
    default { error "synth.tcl: kit=$kit is neither ihp nor sky130" }
}
set_thread_count $threads

# The first library sets the units, so the standard cells come first and macros and blocks last.
read_liberty $cell_lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_$macro_corner.lib
}
foreach lib $box_libs {
    read_liberty $lib
}
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
set_dont_use $barred

# Register rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set rtl_options [list -top $top]
foreach box $boxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$files
read_sdc -read_dir /opt/signoff $option(sdc)

# Instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name == $clock_gate" *]
if {[llength $gates]} { set_dont_touch $gates }

# Instantiated tie cells and their nets, so that no constant crosses them (REVISION)
foreach cell $tie_cells {
    set ties [get_cells -hierarchical -filter "ref_name == $cell" *]
    if {[llength $ties]} {
        set_dont_touch $ties
        set_dont_touch [get_nets -of_objects $ties]
    }
}

synthesize -stages $out/stages
write_netlist $out/$top.v
report_cell_usage > $out/cells.rpt
report_results
