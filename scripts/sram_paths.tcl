# ----------------------------------------------------------------------------
# sram_paths.tcl
# Worst slack of paths at the SRAM pins, one corner
# ----------------------------------------------------------------------------

set corners [list $::env(CHECK_CORNER)]
set start_stage final/enfield_dls
source flow/setup.tcl

foreach path [list $flow_dir/$start_stage.odb $flow_dir/final/enfield_dls.spef] {
    if {![file exists $path]} {
        puts "sram_paths: FAIL, missing $path"
        exit 1
    }
}

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/final/enfield_dls.spef

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# SS gives setup and hold, FF hold alone, as in sign-off.
set pvt    [dict get $corner_pvt $::env(CHECK_CORNER)]
set checks [expr {$pvt eq "SS" ? {max min} : {min}}]
set srams  [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $srams] != 7} {
    puts "sram_paths: FAIL, [llength $srams] SRAM instances, not 7"
    exit 1
}
set inputs [get_pins -of_objects $srams -filter "direction == input"]

foreach check $checks {
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    foreach {side selection} [list "from an SRAM" [list -from $srams] "into an SRAM" [list -to $inputs]] {
        set paths [find_timing_paths {*}$selection -path_delay $check -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "sram_paths: FAIL, no $label path $side at $pvt"
            exit 1
        }
        set path  [lindex $paths 0]
        set slack [get_property $path slack]
        puts [format "sram_paths: %s %-5s %-12s worst slack %7.1f ps, %s to %s" $pvt $label $side $slack \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
