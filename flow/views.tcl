# ----------------------------------------------------------------------------
# views.tcl
# Abstract, netlist, parasitics and constraints for the chip
# ----------------------------------------------------------------------------

set start_stage final/enfield_dls
source flow/setup.tcl
set views_dir $flow_dir/views
file mkdir $views_dir

set ::clock_tree_built 1
read_sdc constraints/enfield_dls_func.sdc
set_propagated_clock [all_clocks]

# The M9 straps are the supply pins, and every layer up to M7 is blocked
# over the die for the parent's router.
write_abstract_lef -bloat_occupied_layers $views_dir/enfield_dls.lef

write_verilog $views_dir/enfield_dls.v
write_sdc     $views_dir/enfield_dls.sdc
file copy -force $flow_dir/final/enfield_dls.spef $views_dir/enfield_dls.spef
file copy -force $flow_dir/pin_order.csv          $views_dir/pin_order.csv
