# Instance power of one level from a SAIF, written as the sign-off's power/instances.tsv
# Environment: POWER_LIBS (Liberty files), POWER_ODB, POWER_SPEF, POWER_SDC, POWER_SAIF, POWER_SCOPE, POWER_TABLE
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_ODB)

# SPEF names use its own divider, which the rest of the session must not keep
set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# instance table
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
}
close $table
report_power -digits 6
