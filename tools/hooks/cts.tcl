# laypnr spends skew on data paths unless -max_skew bounds it, and sign-off holds port registers near the mean arrival.
lappend cts_options -max_skew $cts_max_skew

# The slew aim at the registers, which the tool otherwise takes from the libraries and meets with a deeper tree
if {[info exists cts_max_slew]} {
    lappend cts_options -max_slew $cts_max_slew
}
