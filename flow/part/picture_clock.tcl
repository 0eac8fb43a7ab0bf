# Clock tree picture of the routed partition: clock nets, tree buffers and clock gates over the placement

source flow/part/config.tcl
source flow/common/kit.tcl

read_kit_lefs
set picture_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build/clu_part.def"}]
set picture_file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "doc/figures/clu_part_clock.png"}]
read_def $picture_def

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]

# Tree buffers and clock gates by their cells, clock nets by their type
set buffers 0
set gates 0
set nets 0
if {[catch {
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match clkbuf_* [$inst getName]]} {
            gui::highlight_inst [$inst getName] 0
            incr buffers
        } elseif {[string match sg13g2_slgcp_* $master]} {
            gui::highlight_inst [$inst getName] 4
            incr gates
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            select -type Net -name [$net getName] -highlight 2
            incr nets
        }
    }
    puts "picture: $nets clock nets, $buffers tree buffers, $gates clock gates"
    gui::fit
    save_image -area $area -resolution 1.5 $picture_file
} message]} {
    puts "picture: $message"
    exit 1
}
exit
