# ----------------------------------------------------------------------------
# timing.tcl
# Setup, hold and clock reports of a stage
# ----------------------------------------------------------------------------
# Sourced by a stage script once parasitics are estimated. The stage sets
# report_stage (place, cts, ...); reports go to the build folder.

if {![info exists report_stage]} { set report_stage place }
set report_dir $flow_dir/reports
file mkdir $report_dir

report_worst_slack -max -digits 1 > $report_dir/${report_stage}_wns.rpt
report_tns         -max -digits 1 >> $report_dir/${report_stage}_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/${report_stage}_wns.rpt
check_setup -verbose              > $report_dir/${report_stage}_check_setup.rpt

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/${report_stage}_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/${report_stage}_hold_paths.rpt

# Hold and clocks at each corner, once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set handle [open $report_dir/${report_stage}_clocks.rpt w]
    foreach corner $corners {
        set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set corner_name   [expr {[llength $corners] > 1 ? $corner : ""}]
        puts $handle [format "corner %s: worst setup slack %.1f, worst hold slack %.1f" $corner \
            [stage_worst_slack max $corner_name] [stage_worst_slack min $corner_name]]
        with_output_to_variable text { report_clock_latency -digits 1 {*}$corner_option }
        puts $handle $text
    }
    close $handle
}

# One line for each of the 20 worst setup paths between distinct register
# buses (bit indexes and cell suffixes dropped): slack, logic depth (cells
# between start and end, buffers included), start and end.
proc bus_name {pin} {
    regsub -all {\\?\[[0-9]+\\?\]|\$_[A-Z0-9_]+|/[A-Z]+$} [get_full_name $pin] {} name
    return $name
}
set handle [open $report_dir/${report_stage}_paths_summary.rpt w]
puts $handle [format "%8s %6s  %-64s %s" slack_ps depth startpoint endpoint]
set seen {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set key   "[bus_name $start] [bus_name $end]"
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            lappend cells [get_full_name [get_property $pin instance]]
        }
    }
    set depth [expr {max([llength [lsort -unique $cells]] - 2, 0)}]
    puts $handle [format "%8.1f %6d  %-64s %s" [get_property $path_end slack] $depth \
        [get_full_name $start] [get_full_name $end]]
    if {[dict size $seen] == 20} break
}
close $handle

set handle [open $report_dir/${report_stage}_wns.rpt]
puts "timing, $report_stage: [join [split [string trim [read $handle]] \n] {, }]"
close $handle
