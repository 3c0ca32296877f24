# ----------------------------------------------------------------------------
# mode_sdc.tcl
# Constraints of one mode on the routed netlist
# ----------------------------------------------------------------------------

set start_stage final/enfield_dls
source flow/setup.tcl
set views_dir $flow_dir/views
file mkdir $views_dir

set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $func_sdc : "constraints/enfield_dls_$mode.sdc"}]
set_propagated_clock [all_clocks]
write_sdc $views_dir/enfield_dls_$mode.sdc
