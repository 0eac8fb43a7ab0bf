# Global placement, with port flops held at their pins and read flops at their buffers

source flow/part/config.tcl
source flow/common/kit.tcl
source flow/common/fence.tcl

read_kit_libs slow
read_db $build/5_scan_swap.odb
read_sdc $sdc_func
set_kit_parasitics $signal_layers

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($unit)} }] \
    core_west core_south core_east core_north

# Port flops, in a band along the edge of their pins
set port_flops [dict create west {} east {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict lappend port_flops [port_side $bterm] {*}[port_flops $bterm]
}
# The reset synchronizer takes rst_n on its reset pins, so it is no port flop by its D pin, but it belongs at the pin
# too: the top's reset then reaches it in a short hop, and its release gets a whole cycle to cross the strip.
foreach inst [$block getInsts] {
    foreach pattern $east_fence_extra {
        if {[string match $pattern [$inst getName]]} { dict lappend port_flops east $inst }
    }
}

set west_flops [fence port_west [lsort -unique [dict get $port_flops west]] \
    [list $core_west $core_south [expr {$core_west + $port_fence_depth}] $core_north]]
set east_flops [fence port_east [lsort -unique [dict get $port_flops east]] \
    [list [expr {$core_east - $port_fence_depth}] $core_south $core_east $core_north]]
puts "fences: $west_flops port flops on the west edge, $east_flops on the east edge"

# The buffers' read data arrive late in the cycle, so their flops sit right above the output pins.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set flops [read_flops $inst]
    set top [expr {[$box yMax] / double($unit)}]
    fence read_[llength [$block getRegions]] $flops \
        [list [expr {[$box xMin] / double($unit)}] $top [expr {[$box xMax] / double($unit)}] [expr {$top + $read_fence_depth}]]
    puts "fences: [llength $flops] read flops above [$inst getName]"
}

# Link regions
# Each link's cells are held over its own buffer during global placement, in a region that spans the link's share of
# the strip (halfway to the next buffer on either side) and reaches link_region_reach of a share into the shares of
# its neighbours. The placer closes a region that holds cells to every other cell, so the regions take all of a
# link's logic, found by connection from its registers, and the shared units are left with the east end of the strip.
set place_options {}
if {$link_regions} {
    set centres [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        regexp {link[^0-9]*([0-9]+)} [$inst getName] -> link
        set box [$inst getBBox]
        dict set centres [scan $link %d] [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    }
    set xs [lsort -real [dict values $centres]]
    set pitch [expr {([lindex $xs end] - [lindex $xs 0]) / ([llength $xs] - 1)}]
    set reach [expr {$link_region_reach * $pitch}]
    set shared_west [expr {[lindex $xs end] + $pitch / 2}]

    set fenced {}
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] { dict set fenced $inst 1 }
    }
    set prefixes {}
    dict for {link centre} $centres {
        lappend prefixes $link "g_link\[$link\]."
    }
    # Each header search port serves three links and starts over the middle one.
    foreach port {0 1} {
        lappend prefixes [expr {3 * $port + 1}] "g_port\[$port\]."
    }
    lappend prefixes shared u_
    set units [unit_cells $prefixes]

    # The shared units keep at least the width that holds their cells at link_region_fill, taken from the east end
    # of the links' shares where the strip is short.
    set shared_area 0.0
    foreach inst [dict get $units shared] {
        if {[dict exists $fenced $inst]} continue
        set master [$inst getMaster]
        set shared_area [expr {$shared_area + [$master getWidth] * [$master getHeight] / double($unit) / $unit}]
    }
    set shared_width [expr {$shared_area / ($link_region_fill * ($core_north - $core_south))}]
    set shared_west [expr {min($shared_west, $core_east - $port_fence_depth - $shared_width)}]
    dict for {link centre} $centres {
        set west [expr {max($core_west, $centre - $pitch / 2 - $reach)}]
        set east [expr {min($shared_west, $centre + $pitch / 2 + $reach)}]
        set cells [lmap inst [dict get $units $link] { expr {[dict exists $fenced $inst] ? [continue] : $inst} }]
        fence link_$link $cells [list $west $core_south $east $core_north]
        puts [format "regions: link %d, %d cells in x %.1f to %.1f" $link [llength $cells] $west $east]
    }
    puts [format "regions: shared units east of x %.1f" $shared_west]

    # The placer's own repair would put its buffers outside every region, at the east end, so it waits for the
    # placement below.
    lappend place_options -keep_resize_below_overflow 0
}

global_placement -timing_driven -density $place_density {*}$place_options

# The regions only set the start. Held to the end, they leave the trigger table's broadcast to the six links in long
# repeater chains, one for each link, which overflow global routing at the east end (run part-place-10). Without
# them, placement goes on from there and the placer's own repair buffers the broadcast. Repair and clock buffers
# join no group anyway.
if {$link_regions} {
    foreach region [$block getRegions] {
        if {![string match link_* [$region getName]]} continue
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] { $group removeInst $inst }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
    global_placement -timing_driven -density $place_density -incremental
}

write_db $build/6_place_global.odb
