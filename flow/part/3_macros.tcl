# Fragment buffers in a row along the south edge, link k's buffer k-th from the west

source flow/part/config.tcl
source flow/common/kit.tcl

read_kit_libs slow
read_db $build/2_pins.odb

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($unit)}]
set core_east [expr {[$core xMax] / double($unit)}]
set core_south [expr {[$core yMin] / double($unit)}]

# Buffers by link, from the instance names
set buffers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {link[^0-9]*([0-9]+)} [$inst getName] -> link]} {
        error "macros: no link number in [$inst getName]"
    }
    dict lappend buffers [scan $link %d] $inst
}
if {[lsort -integer [dict keys $buffers]] ne {0 1 2 3 4 5} || [llength [concat {*}[dict values $buffers]]] != 6} {
    error "macros: expected one buffer for each of links 0 to 5, found [dict keys $buffers]"
}

# Each link gets an equal share of the strip west of the shared logic, with its buffer at the middle of the share.
# A strip too short for that packs the buffers from the west end, macro_gap apart. The shares start east of the
# west port flops' fence, which no buffer or read flop may overlap.
set site_width 0.48
set width [expr {[[[dict get $buffers 0] getMaster] getWidth] / double($unit)}]
set share [expr {max($width + $macro_gap, $link_share * ($core_east - $core_west) / 6)}]
set margin [expr {($share - $width) / 2}]
if {$share == $width + $macro_gap} { set margin 0 }

# MX puts the pins, which lie on the south side in R0, on the north side facing the logic.
foreach link [lsort -integer [dict keys $buffers]] {
    set inst [dict get $buffers $link]
    set x [expr {$site_width * round(($core_west + $port_fence_depth + $link * $share + $margin) / $site_width)}]
    if {$x + $width > $core_east} { error "macros: link $link's buffer ends beyond the core at x = [expr {$x + $width}]" }
    place_macro -macro_name [$inst getName] -location [list $x $core_south] -orientation MX -exact
    $inst setPlacementStatus FIRM
    puts "macros: link $link [$inst getName] at $x $core_south MX"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

write_db $build/3_macros.odb
