# Slew and load of every scan-enable net of one level at one corner, with scan_en switching

set level $::env(SCAN_EN_LEVEL)
set corner $::env(SCAN_EN_CORNER)
set design $::env(SCAN_EN_DESIGN)
set netlist $::env(SCAN_EN_NETLIST)
set names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set spef [string map [list % [dict get $names $corner]] $::env(SCAN_EN_SPEF)]
set sdc_files $::env(SCAN_EN_SDC)
set extra_libs [string map [list % $corner] $::env(SCAN_EN_LIBS)]
set out $::env(SCAN_EN_OUT)
sta::set_thread_count $::env(SCAN_EN_THREADS)

foreach path [list $netlist $spef {*}$sdc_files {*}$extra_libs] {
    if {![file isfile $path]} { error "scan_en: missing $path" }
}
if {[file mtime $spef] < [file mtime $netlist]} { error "scan_en: $spef is older than $netlist" }

# Views and parasitics
source flow/common/kit.tcl
read_kit_corners [list $corner]
foreach lib $extra_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# The level's constraints, then scan_en freed. The port's driving cell stands for whatever drives scan_en, so
# the port's own net is judged against that cell's output limit.
set ::clock_tree_built 1
set port_driver {}
foreach sdc $sdc_files {
    read_sdc $sdc
    set handle [open $sdc]
    regexp {set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)} [read $handle] -> driver_cell driver_port
    close $handle
    if {[info exists driver_cell]} { set port_driver [list $driver_cell $driver_port] }
}
unset_case_analysis [get_ports scan_en]
if {$port_driver eq {}} { error "scan_en: no driving cell for the scan_en port in $sdc_files" }

set root [get_nets -quiet scan_en]
if {$root eq {} || [get_ports -quiet -of_objects $root] eq {}} { error "scan_en: no net on the scan_en port" }

# Drivers without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "scan_en: cannot read the parasitic annotation report"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { dict set unannotated $name 1 }
}

# The tree, from the port through buffers and inverters to the first other loads
set scene [lindex [sta::scenes] 0]
set rows {}
set queue [list $root]
set seen [dict create [get_full_name $root] 1]
set nets 0
set loads 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    incr nets

    set driver {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { lappend driver $pin }
    }
    if {[llength $driver] > 1} { error "scan_en: $name has [llength $driver] drivers" }
    if {$driver eq {}} {
        set driver_name scan_en
        lassign $port_driver driver_cell driver_port
        set lib_cell [lindex [get_lib_cells -quiet */$driver_cell] 0]
        if {$lib_cell eq {}} { error "scan_en: no Liberty cell $driver_cell for the port's driver" }
        set library [[$lib_cell liberty_library] name]
    } else {
        set driver_name [get_full_name $driver]
        set lib_port [$driver liberty_port]
        set lib_cell [[$lib_port cell] liberty_cell]
        set driver_cell [$lib_cell name]
        set driver_port [$lib_port name]
        set library [[$lib_cell liberty_library] name]
    }
    set load_ff [expr {[$net capacitance $scene max] * 1e15}]
    set wire_ff [expr {[$net wire_capacitance $scene max] * 1e15}]
    set annotated [expr {![dict exists $unannotated $driver_name]}]
    lappend rows [join [list driver $name $driver_name $library $driver_cell $driver_port \
        [format %.4f $load_ff] [format %.4f $wire_ff] $annotated] \t]

    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        if {[sta::pin_sim_logic_value $pin] in {0 1}} { error "scan_en: [get_full_name $pin] is held constant" }
        set lib_port [$pin liberty_port]
        if {$lib_port eq "NULL"} { error "scan_en: [get_full_name $pin] has no Liberty view" }
        set lib_cell [[$lib_port cell] liberty_cell]
        lappend rows [join [list load $name [get_full_name $pin] [[$lib_cell liberty_library] name] \
            [$lib_cell name] [$lib_port name] [format %.5f [get_property $pin slew_max]]] \t]
        incr loads

        if {![$lib_cell is_buffer] && ![$lib_cell is_inverter]} continue
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next eq {} || [dict exists $seen [get_full_name $next]]} continue
            dict set seen [get_full_name $next] 1
            lappend queue $next
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
            lappend rows [join [list load $name [get_full_name $port] - - - \
                [format %.5f [get_property $port slew_max]]] \t]
            incr loads
        }
    }
}

# Result, renamed into place only when complete
set handle [open $out.part w]
foreach lib [get_libs *] {
    puts $handle [join [list liberty [get_name $lib] [get_property $lib filename]] \t]
}
puts $handle [join $rows \n]
puts $handle [join [list end $level $corner $nets $loads] \t]
close $handle
file rename -force $out.part $out
puts "scan_en: $level $corner, $nets nets, $loads loads, [dict size $unannotated] unannotated drivers in the level"
