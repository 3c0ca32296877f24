# ----------------------------------------------------------------------------
# timing_view.tcl
# Liberty view of the routed macro at one corner
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the parent.
set corners     [list $::env(VIEW_CORNER)]
set start_stage final/enfield_dls
source flow/setup.tcl
set views_dir $flow_dir/views
file mkdir $views_dir

set ::clock_tree_built 1
set ::timing_view      1
read_sdc constraints/enfield_dls_func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/final/enfield_dls.spef

set pvt [string tolower [dict get $corner_pvt $::env(VIEW_CORNER)]]
write_timing_model -library_name enfield_dls_$pvt $views_dir/enfield_dls_$pvt.lib
