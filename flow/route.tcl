# ----------------------------------------------------------------------------
# route.tcl
# Detailed route on the global routes
# ----------------------------------------------------------------------------

set start_stage 4_groute
set corners     {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
file mkdir $flow_dir/reports

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc           $flow_dir/reports/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -verbose              1

write_db $flow_dir/5_route.odb
