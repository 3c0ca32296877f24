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
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/final/enfield_dls.spef

# The reset pins are asynchronous. A Liberty arc would take their bound
# relative to the internal clock latency, so the views carry no arc on them
# and the integration notes give the bound in the block's own form.
set_false_path -from [get_ports {core_rst_n ring_rst_n}]

set pvt [string tolower [dict get $corner_pvt $::env(VIEW_CORNER)]]
write_timing_model -library_name enfield_dls_$pvt $views_dir/enfield_dls_$pvt.lib
