# Layout only: scan_en switching in the functional mode

# scan_en switches between shift and capture, so the layout must see the slew and load of its tree. The sign-off's
# modes hold it by case analysis, and its paths stay untimed here as well.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
