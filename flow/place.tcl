# ----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalisation
# ----------------------------------------------------------------------------
# Run from the repository root. Goes on from 1_floorplan.odb and writes
# 2_place.odb and .def, with timing reports, to the build folder.

set start_stage 1_floorplan
source flow/setup.tcl
source flow/constraints.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $flow_dir/reports

# ----------------------------------------------------------------------------
# Placement groups
# ----------------------------------------------------------------------------

# PLACE_GROUPS may name a Tcl file of regions and groups for a placement
# trial. It is unset for every release, whose placement is free.
if {[info exists ::env(PLACE_GROUPS)] && $::env(PLACE_GROUPS) ne ""} {
    puts "place: groups from $::env(PLACE_GROUPS)"
    source $::env(PLACE_GROUPS)
}

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density 0.55 -skip_io
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------

# Every port gets a buffer beside its pin. test_mode is under case
# analysis, which buffer_ports passes over, so it gets one by hand. scan_en
# is free in the layout's constraints and gets a timed buffer tree from
# repair_design.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
set net [[[ord::get_db_block] findBTerm test_mode] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
    -buffer_name test_mode_port_buffer -net_name test_mode_buffered

# Timing-driven placement again, now that the chains and port buffers are in.
global_placement -density 0.55 -skip_io -incremental -timing_driven
estimate_parasitics -placement
repair_design

# The paths as the RTL gives them, before timing repair, show which logic
# is long.
set report_stage place_unrepaired
source flow/timing.tcl

repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage place
source flow/timing.tcl

report_design_area
write_db  $flow_dir/2_place.odb
write_def $flow_dir/2_place.def
