# Layout picture of the ECO partition: the ECO's cells over the placement, the spare groups apart

source flow/part/config.tcl
source flow/common/kit.tcl

read_kit_lefs
read_def $::env(ECO_DEF)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]

# The GUI stays open after an error, which would hang the batch run.
if {[catch {
    gui::fit
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name "eco_spare_*" -highlight 2
    select -type Inst -name "eco_tie_*" -highlight 2
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match eco_* $name] && ![string match eco_spare_* $name] && ![string match eco_tie_* $name]} {
            gui::highlight_inst $name 0
        }
    }
    save_image -area $area -resolution 2.5 $::env(ECO_PICTURE)
} message]} {
    puts "picture: $message"
    exit 1
}
exit
