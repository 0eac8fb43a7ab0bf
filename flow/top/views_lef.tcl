# Abstract view of the die

source flow/top/config.tcl
source flow/common/kit.tcl

read_db $::env(VIEW_DB)
file mkdir $build/views

# Metal1 to TopMetal1 are closed over the whole die. TopMetal2 keeps only its real shapes, the supply straps,
# so that the chip's grid can continue them and see the gaps between them.
set bloated $build/views/clu_top_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

set source [open $bloated]
set target [open $build/views/clu_top.lef w]
set in_obs 0
set skip 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set skip [expr {$layer eq "TopMetal2"}] }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set skip 0 }
    if {!$skip} { puts $target $line }
}
close $source
close $target
file delete $bloated
