# ----------------------------------------------------------------------------
# views.tcl
# Abstract, netlist and parasitics for the chip
# ----------------------------------------------------------------------------

set start_stage final/enfield_dls
source flow/setup.tcl
set views_dir $flow_dir/views
file mkdir $views_dir

# The M9 straps are the supply pins, and every layer up to M7 is blocked
# over the die for the parent's router.
write_abstract_lef -bloat_occupied_layers $views_dir/enfield_dls.lef
write_verilog $views_dir/enfield_dls.v

# The kit's extraction rules hold one RC corner, so every sign-off corner
# reads the same parasitics.
foreach pvt {ss tt ff} {
    file copy -force $flow_dir/final/enfield_dls.spef $views_dir/enfield_dls_$pvt.spef
}
file copy -force $flow_dir/pin_order.csv $views_dir/pin_order.csv
