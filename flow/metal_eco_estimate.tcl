# ----------------------------------------------------------------------------
# metal_eco_estimate.tcl
# Timing of a metal-only patch before it is wired
# ----------------------------------------------------------------------------

set start_stage final/enfield_dls
set corners     {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set eco_dir   $::env(ECO_DIR)
set patch_dir $eco_dir/patch
file mkdir $eco_dir/reports

# ----------------------------------------------------------------------------
# Patch as connections
# ----------------------------------------------------------------------------

source $patch_dir/netlist.tcl
write_db $patch_dir/patched.odb

# ----------------------------------------------------------------------------
# Paths through the spare cells
# ----------------------------------------------------------------------------

# The spare gates are x1 cells, so every path through them is timed at the
# slow corner before the patch is wired. Wires are estimated from the
# placement, which reads longer than the routed release 1.3 on long nets.
estimate_parasitics -placement
set spare_pins {}
foreach net [[ord::get_db_block] getNets] {
    if {![string match eco_alert_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend spare_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set handle [open $eco_dir/reports/estimate.rpt w]
foreach corner {slow fast} {
    puts $handle [format "corner %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
        [stage_worst_slack max $corner] [stage_worst_slack min $corner]]
}
foreach side {max min} {
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay $side -corner $corner -through $spare_pins \
                       -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
        set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts $handle "[expr {$side eq {max} ? {setup} : {hold}}] through the taken spare cells, $corner: [llength $paths] endpoints, worst $worst ps"
        foreach path $paths {
            puts $handle [format "  %8.1f  %s -> %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $handle
report_checks -path_delay max -corner slow -through $spare_pins -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $eco_dir/reports/estimate_setup_path.rpt
report_checks -path_delay min -corner fast -through $spare_pins -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $eco_dir/reports/estimate_hold_path.rpt
