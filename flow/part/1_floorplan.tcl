# Partition floorplan: a strip whose height makes the die 3:2 and whose width follows the area

source flow/part/config.tcl
source flow/common/kit.tcl

read_kit_lefs
read_kit_libs slow
read_verilog $netlist
link_design $design

# Height for a 3:2 die
# The die is n = die_partitions partitions of height h tall, and as wide as a partition (A_p / h) and the top's
# column (A_t / (n h)) together, where A_p and A_t are the outlines at the target utilizations. Its aspect is then
# die_aspect when h^2 = (A_p + A_t / n) / (n die_aspect).
lassign [block_areas] cell_area macro_area
lassign [netlist_areas $top_outline_netlist] top_cell_area top_sram_area missing
if {$missing ne "clu_part"} { error "floorplan: the top's outline netlist has cells without views: $missing" }
set site_width 0.48
set row_height 3.78
set part_outline [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]
set top_outline [expr {($top_cell_area + $top_sram_area) / ($top_utilization / 100.0)}]
set part_height [expr {sqrt(($part_outline + $top_outline / $die_partitions) / ($die_partitions * $die_aspect))}]
set core_rows [expr {round(($part_height - 2 * $core_margin_y) / $row_height)}]
puts [format "floorplan: partition outline %.0f um2 at %d%%, top's own outline %.0f um2 at %d%% (cells %.0f um2, SRAMs %.0f um2)" \
    $part_outline $core_utilization $top_outline $top_utilization $top_cell_area $top_sram_area]
puts [format "floorplan: height %.2f um for a die of %d partitions at %.3f:1, core of %d rows" \
    $part_height $die_partitions $die_aspect $core_rows]

# Width at the target utilization, with every flop counted as its scan flop
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {($cell_area + $macro_area) / ($core_utilization / 100.0) / $core_height}]
set core_sites [expr {int(ceil($core_width / $site_width))}]

initialize_floorplan -site CoreSite -rows $core_rows -sites $core_sites \
    -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]
make_kit_tracks
set_kit_parasitics $signal_layers

set core_area [expr {$core_sites * $site_width * $core_height}]
puts [format "floorplan: cells %.0f um2 (flops as scan flops), macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area [expr {$core_sites * $site_width}] $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $build/1_floorplan.odb
