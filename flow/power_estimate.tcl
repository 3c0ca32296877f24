# ----------------------------------------------------------------------------
# power_estimate.tcl
# Power of one stage on the workload's activity
# ----------------------------------------------------------------------------

set start_stage $::env(POWER_STAGE)
set corners     {typical}
set ideal_clock [expr {[info exists ::env(POWER_IDEAL_CLOCK)] && $::env(POWER_IDEAL_CLOCK)}]
set ::clock_tree_built [expr {!$ideal_clock}]
source flow/setup.tcl
source flow/constraints.tcl

# ----------------------------------------------------------------------------
# Parasitics and activity
# ----------------------------------------------------------------------------

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

read_saif -scope enfield_dls_tb/dut $::env(POWER_SAIF)
report_activity_annotation

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -digits 5

# Instance power
set work  $::env(POWER_WORK)
set table [open $work/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# Pin and port activity
set table [open $work/activity.tsv w]
puts $table "pin\tdensity\tduty"
foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
    set activity [get_property $object activity]
    puts $table [join [list [string map {\\ {} / .} [get_full_name $object]] {*}[lrange $activity 0 1]] \t]
}
close $table

# Before the tree the clock ports drive every sink on one ideal net, whose
# switching no cell carries. It is counted here from the pins' load alone,
# since the estimator gives such a net no wire.
set ideal_clock_w 0.0
if {$ideal_clock} {
    set supply [[[lindex [get_libs *SEQ_RVT_TT*] 0] default_operating_conditions] voltage]
    foreach port {core_clk ring_clk} {
        set load    [[get_nets $port] capacitance [sta::cmd_scene] max]
        set density [lindex [get_property [get_ports $port] activity] 0]
        set ideal_clock_w [expr {$ideal_clock_w + 0.5 * $load * $supply * $supply * $density}]
    }
}

# Totals
set totals [open $work/totals.tsv w]
puts $totals "figure\twatts"
puts $totals "power_w\t[lindex [sta::design_power [sta::cmd_scene]] 3]"
puts $totals "ideal_clock_w\t$ideal_clock_w"
close $totals

# Connectivity for the split by part
write_def $work/stage.def
