# laypnr's hold repair also pads ends that already meet the margin. On the routed partition it added 782 buffers
# for 5 ends under 0.06 ns; -hold_missed_only keeps it to those ends (7 buffers).
lappend hold_options -hold_missed_only
