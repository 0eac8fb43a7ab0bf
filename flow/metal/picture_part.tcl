# Layout pictures of the metal partition: the whole block with the spares taken and left, and the group beside
# link 0's ID check with the changed nets

source flow/part/config.tcl
source flow/common/kit.tcl

read_kit_lefs
read_def $::env(METAL_DEF)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]

# The spares that the fix took, and the rest of the groups
set taken {}
foreach net [$block getNets] {
    if {![string match metal_net_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[string match eco_spare_* $name] && $name ni $taken} { lappend taken $name }
    }
}
puts "picture: [llength $taken] spares taken"

# The GUI stays open after an error, which would hang the batch run.
if {[catch {
    gui::fit
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name "eco_spare_*" -highlight 2
    foreach name $taken {
        gui::highlight_inst $name 0
    }
    save_image -area $area -resolution 2.5 $::env(METAL_PICTURE)

    # Link 0's group, 40 um around it, with the signal layers and the changed nets
    lassign [[$block findInst eco_spare_1_8] getLocation] x y
    set x [expr {$x / double($unit)}]
    set y [expr {$y / double($unit)}]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    select -type Net -name "metal_net_link0_*" -highlight 1
    select -type Net -name "g_link\\\[0\\\].u_link.u_id_check.open" -highlight 1
    select -type Net -name "g_link\\\[0\\\].u_link.u_id_check.expired_by_mask" -highlight 1
    save_image -area [list [expr {$x - 40}] [expr {$y - 40}] [expr {$x + 40}] [expr {$y + 40}]] -resolution 0.05 \
        $::env(METAL_PICTURE_GROUP)
} message]} {
    puts "picture: $message"
    exit 1
}
exit
