# Partitions stacked against the west edge, the top's SRAMs along the east edge

source flow/top/config.tcl
source flow/common/kit.tcl
source flow/top/views.tcl

read_top_libs slow
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($unit)}]
set core_south [expr {[$core yMin] / double($unit)}]
set core_east [expr {[$core xMax] / double($unit)}]
set core_north [expr {[$core yMax] / double($unit)}]
set site_width 0.48
set row_height 3.78

# Partitions by the number in their names, u_part0 at the top of the stack
set parts [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "clu_part"} continue
    if {![regexp {([0-9]+)} [$inst getName] -> index]} { error "macros: no number in [$inst getName]" }
    dict set parts [scan $index %d] $inst
}
if {[lsort -integer [dict keys $parts]] ne {0 1 2 3}} {
    error "macros: expected partitions 0 to 3, found [dict keys $parts]"
}
set part_x [format %.3f [expr {$core_west + $buffer_strip}]]
foreach index {0 1 2 3} {
    set inst [dict get $parts $index]
    set height [expr {[[$inst getMaster] getHeight] / double($unit)}]
    set y [format %.3f [expr {$core_south + (3 - $index) * $height}]]
    place_macro -macro_name [$inst getName] -location [list $part_x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts "macros: partition $index [$inst getName] at $part_x $y"
}

# SRAMs against the east edge, north to south below the corner
# R270 turns the pin edge, the south edge in R0, to the west and the column's logic. Each SRAM's
# south edge sits on a row boundary, and its pin edge lies sram_edge_clear east of a line of the
# router's gcell grid. A gcell that an SRAM edge leaves under 2 um wide overflowed at the SRAM's pins.
# An SRAM that would reach into the scan pins' span stands west of the one before it instead, with a
# channel of sram_channel for that one's pins and read flops.
set top [expr {$core_north - $corner_height}]
set south_limit [expr {$core_south + $scan_min_span + 2 * $pin_corner_gap}]
set previous {}
set channels {}
foreach name $sram_order {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "macros: no SRAM $name" }
    set master [$inst getMaster]
    set width [expr {[$master getHeight] / double($unit)}]
    set height [expr {[$master getWidth] / double($unit)}]
    set x [expr {floor(($core_east - $width - $sram_edge_clear) / $gcell_size) * $gcell_size + $sram_edge_clear}]
    set y [expr {floor(($top - $height - $core_south) / $row_height) * $row_height + $core_south}]
    if {$y < $south_limit && $previous ne ""} {
        lassign $previous previous_x previous_y
        set x [expr {floor(($previous_x - $sram_channel - $width) / $gcell_size) * $gcell_size + $sram_edge_clear}]
        set y $previous_y
        lappend channels [list [expr {$x + $width}] $y $previous_x [expr {$y + $height}]]
    } else {
        set top [expr {$y - $sram_gap}]
    }
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $sram_orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %s at %.3f %.3f %s, %.2f x %.2f um" $name $x $y $sram_orientation $width $height]
    set previous [list $x $y]
}

# The scan pins enter the east edge south of the stack.
set south_end [expr {$top + $sram_gap - $core_south}]
puts [format "macros: %.2f um of the east edge south of the SRAMs" $south_end]
if {$south_end < $scan_min_span + 2 * $pin_corner_gap} {
    error [format "macros: the SRAMs leave %.2f um of the east edge for the scan pins" $south_end]
}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macros: [$inst getName] is not in the SRAM order"
    }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Rows in a channel between two SRAMs start sram_well_clear east of the western SRAM's back edge, for the same
# well rules as the pin edge below.
set shortened 0
foreach channel $channels {
    lassign [lmap value $channel { expr {round($value * $unit)} }] west south east north
    set start [expr {$west + round($sram_well_clear * $unit)}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $west || [$row_box xMax] > $east || [$row_box xMin] >= $start} continue
        if {[$row_box yMax] <= $south || [$row_box yMin] >= $north} continue
        set site [$row getSite]
        set site_step [$site getWidth]
        set skip [expr {int(ceil(double($start - [$row_box xMin]) / $site_step))}]
        set sites [expr {([$row_box xMax] - [$row_box xMin]) / $site_step - $skip}]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site [expr {$x + $skip * $site_step}] $y $orient HORIZONTAL $sites $spacing
        }
        incr shortened
    }
}
puts "macros: $shortened rows start [format %.2f $sram_well_clear] um clear of an SRAM's back edge in [llength $channels] channels"

# Rows beside the SRAMs end sram_well_clear short of their pin edge. The SRAM's nBuLay starts at that edge and its
# NWell reaches 0.225 um past it, while a cell's NWell reaches 0.24 um past the cell, and the kit asks for 2.2 um
# of PWell to the nBuLay (NBL.d) and 1.8 um between the NWells (NW.b1). Rows just above and below an SRAM count too.
set trimmed 0
foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
    set box [$sram getBBox]
    set clear [expr {round($sram_well_clear * $unit)}]
    set limit [expr {[$box xMin] - $clear}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] - $clear || [$row_box yMin] >= [$box yMax] + $clear} continue
        if {[$row_box xMax] <= $limit || [$row_box xMax] > [$box xMin]} continue
        set site [$row getSite]
        set sites [expr {($limit - [$row_box xMin]) / [$site getWidth]}]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
        incr trimmed
    }
}
puts "macros: $trimmed rows end [format %.2f $sram_well_clear] um short of the SRAMs"

# Rows east of an SRAM's back edge, between it and the core's edge, start sram_well_clear east of it for the same
# well rules, and go where that leaves less than row_min_width. Rows just above and below the SRAM count too.
set moved 0
foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
    set box [$sram getBBox]
    set clear [expr {round($sram_well_clear * $unit)}]
    set start [expr {[$box xMax] + $clear}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] - $clear || [$row_box yMin] >= [$box yMax] + $clear} continue
        if {[$row_box xMin] < [$box xMax] || [$row_box xMin] >= $start} continue
        set site [$row getSite]
        set site_step [$site getWidth]
        set skip [expr {int(ceil(double($start - [$row_box xMin]) / $site_step))}]
        set sites [expr {([$row_box xMax] - [$row_box xMin]) / $site_step - $skip}]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        if {$sites * $site_step >= round($row_min_width * $unit)} {
            odb::dbRow_create $block $name $site [expr {$x + $skip * $site_step}] $y $orient HORIZONTAL $sites $spacing
        }
        incr moved
    }
}
puts "macros: $moved rows east of an SRAM start [format %.2f $sram_well_clear] um clear of its back edge"

write_db $build/2_macros.odb
