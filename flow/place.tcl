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

# PLACE_DENSITY is a level's own target density (the compact derivative's);
# releases 1.0 to 1.2 place at 0.55.
set density 0.55
if {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne ""} {
    set density $::env(PLACE_DENSITY)
}
puts "place: target density $density"
global_placement -density $density -skip_io

# SPARE_CELLS=1 (the compact derivative) adds the spare-cell groups before
# the chains are stitched, so that the spare flops join them.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne "" && $::env(SPARE_CELLS)} {
    source flow/spare_cells.tcl
}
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

# Timing repair removes buffers on constant nets, and at 904.22 ps it took
# this one, which left 11.2 fF on the pin. KEEP_TEST_MODE_BUFFER=1 (release
# 1.6) marks it dont_touch; the other releases keep it without.
if {[info exists ::env(KEEP_TEST_MODE_BUFFER)] && $::env(KEEP_TEST_MODE_BUFFER)} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match test_mode_port_buffer* [$inst getName]]} {
            $inst setDoNotTouch 1
            puts "place: [$inst getName] kept through repair"
        }
    }
}

# Timing-driven placement again, now that the chains and port buffers are in.
# The pins are placed, so PLACE_ROUTABILITY=1 (the compact derivative) drops
# -skip_io, under which the placer sets timing and congestion aside, and
# asks for routability-driven placement.
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY) ne "" && $::env(PLACE_ROUTABILITY)} {
    global_placement -density $density -incremental -timing_driven -routability_driven
} else {
    global_placement -density $density -skip_io -incremental -timing_driven
}
estimate_parasitics -placement
repair_design

# The paths as the RTL gives them, before timing repair, show which logic
# is long.
set report_stage place_unrepaired
source flow/timing.tcl
if {[info exists ::env(PLACE_SAVE_UNREPAIRED)] && $::env(PLACE_SAVE_UNREPAIRED)} {
    write_db $flow_dir/2_place_unrepaired.odb
}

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
