# Port buffers, design repair and legal placement

source flow/top/config.tcl
source flow/common/kit.tcl
source flow/common/spares.tcl
source flow/common/fence.tcl
source flow/top/views.tcl

read_top_libs slow
read_db $build/7_scan_stitch.odb
read_sdc $sdc_func
set_kit_parasitics $signal_layers
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# The strip's blockage and the placement zones go, and a fence gives the strip to the link input buffers
# alone. Other cells would otherwise be pushed there by the legalizer from the crowded column.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
foreach group [$block getGroups] {
    if {[string match zone_* [$group getName]]} { odb::dbGroup_destroy $group }
}
foreach region [$block getRegions] {
    if {[string match zone_* [$region getName]]} { odb::dbRegion_destroy $region }
}

buffer_ports -inputs -outputs

set link_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match link_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend link_buffers [$iterm getInst] }
    }
}
set strip [list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}] \
    [expr {[$core xMin] / double($unit) + $buffer_strip}] [expr {[$core yMax] / double($unit)}]]
puts "fences: [fence link_buffers [lsort -unique $link_buffers] $strip] link input buffers in the strip"

# The scan controls are constant in each mode, so buffer_ports leaves them out, though they switch between modes.
foreach port {scan_en scan_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${port}_port -net_name ${port}_buffered
}
repair_design
repair_timing -setup -skip_buffer_removal

# Tie cells and buffers that drive nothing but SRAM pins join the SRAM's read band, which is mostly
# empty, so that their short nets do not cross the band from the rows beside it.
foreach group [$block getGroups] {
    if {![string match read_* [$group getName]]} continue
    set sram "NULL"
    foreach iterm [[[[lindex [$group getInsts] 0] findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set sram [$iterm getInst] }
    }
    set joined 0
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver "NULL"
        set others 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } elseif {[$pin getInst] ne $sram} {
                incr others
            }
        }
        if {$driver eq "NULL" || $others || [$driver getGroup] ne "NULL"} continue
        if {[regexp {^sg13g2_(tie|buf_)} [[$driver getMaster] getName]]} {
            $group addInst $driver
            incr joined
        }
    }
    puts "fences: $joined tie cells and buffers join the read band of [$sram getName]"
}

place_spares $spare_groups $spare_cells $spare_tie_fanout

detailed_placement
check_placement -verbose

write_db $build/8_place_detail.odb
write_def $build/clu_top_placed.def
