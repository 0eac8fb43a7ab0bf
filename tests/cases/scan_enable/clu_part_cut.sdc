# Cut of the partition around rebuffer46005: the partition's input drivers, and scan_en held as the func mode holds it

set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
