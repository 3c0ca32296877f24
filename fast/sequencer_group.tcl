# ----------------------------------------------------------------------------
# sequencer_group.tcl
# Placement trial: the sequencer held south of the lane tiles
# ----------------------------------------------------------------------------
# Sourced by flow/place.tcl when PLACE_GROUPS names it, before the first
# global placement. Free placement spreads the sequencer's 7,770 cells over
# the east half (x 92 to 158 um, y 10 to 98 um at the 10th and 90th
# percentiles). The plan once drew it south of the tiles, beside the grant
# logic; this trial holds it in an inclusive region there, at about 60%
# density, to measure the ranking, rate read and register read paths
# against free placement at the 904.22 ps period.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set region [odb::dbRegion_create $block sequencer_south]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {int(60.0 * $dbu)}] [expr {int(2.0 * $dbu)}] \
    [expr {int(136.0 * $dbu)}] [expr {int(48.0 * $dbu)}]
set group [odb::dbGroup_create $region sequencer_south]
set count 0
foreach inst [$block getInsts] {
    if {[string match {u_sequencer.*} [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
puts "place: $count sequencer cells held in (60, 2) to (136, 48) um"
