# ----------------------------------------------------------------------------
# groute.tcl
# Global route, repair on routed wires, congestion report
# ----------------------------------------------------------------------------

set start_stage 3_cts
set corners     {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
file mkdir $flow_dir/reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals use M2 to M7 and reach the cells' M1 pins by vias alone. Clocks
# stay on M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# GROUTE_ADJUST (the compact derivative) gives layers or ranges their own
# share of tracks held back for detailed routing, as RANGE:SHARE items
# parted by commas; it is unset for releases 1.0 to 1.2.
if {[info exists ::env(GROUTE_ADJUST)] && $::env(GROUTE_ADJUST) ne ""} {
    foreach item [split $::env(GROUTE_ADJUST) ,] {
        lassign [split $item :] layers share
        puts "groute: $layers holds back $share of its tracks"
        set_global_routing_layer_adjustment $layers $share
    }
}
# The router writes the report only where congestion is left, so one from
# an earlier run goes first.
file delete -force $flow_dir/reports/groute_congestion.rpt
global_route -congestion_report_file $flow_dir/reports/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
set report_stage groute_unrepaired
source flow/timing.tcl

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/groute_congestion.rpt
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report_stage groute
source flow/timing.tcl

report_design_area
write_guides $flow_dir/4_groute.guide
write_db     $flow_dir/4_groute.odb
