# ----------------------------------------------------------------------------
# eco_patch.tcl
# Release 1.1 logic patch on the routed release 1.0 database
# ----------------------------------------------------------------------------

set start_stage final/enfield_dls
set corners     {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
source flow/constraints.tcl

# The release 1.0 database is read from build/flow; everything written
# goes to the ECO folder.
set flow_dir  $::env(ECO_DIR)
set final_dir $flow_dir/final
set report_dir $flow_dir/reports
file mkdir $final_dir $report_dir $flow_dir/logs
set block [ord::get_db_block]
set db    [ord::get_db]
source $flow_dir/patch/cones.tcl

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# Gates and nets of the patch keep their unit path and take an eco_ mark,
# so that they can be told from the released ones. Added registers keep
# their synthesis names.
proc eco_name {name} {
    if {[regexp {^(.*\.)([^.]*)$} $name -> path leaf]} {
        return "${path}eco_$leaf"
    }
    return "eco_$name"
}

# The database keeps bus brackets in names escaped, as the netlist reader
# left them; a name made here follows that, or the DEF reads it as a bus.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc new_net {name} {
    set name [db_name $name]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::eco_new_nets $name
    }
    return $net
}

# A reference is N:net (a net of the patch), D:cell:pin (the net on a
# released cell's output), P:port (an input port, after its buffer) or C:0
# and C:1 (a tie cell).
proc net_of {reference} {
    set kind  [string range $reference 0 1]
    set value [string range $reference 2 end]
    switch -- $kind {
        N: {
            return [new_net [eco_name $value]]
        }
        D: {
            if {![regexp {^(.*):([^:]+)$} $value -> cell pin]} {
                error "eco: bad reference $reference"
            }
            set inst [$::block findInst $cell]
            if {$inst eq "NULL"} {
                error "eco: released cell $cell is not in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: $cell/$pin has no net in the database"
            }
            return [$iterm getNet]
        }
        P: {
            set bterm [$::block findBTerm $value]
            if {$bterm eq "NULL"} {
                error "eco: no port $value"
            }
            set net   [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[[$buffer getMaster] getName] ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
        C: {
            set master [$::db findMaster [expr {$value eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
            set name   "eco_tie_[incr ::eco_ties]"
            set tie    [odb::dbInst_create $::block $master $name]
            lappend ::eco_new_insts $name
            set net [new_net "${name}_net"]
            [$tie findITerm [expr {$value eq "1" ? "H" : "L"}]] connect $net
            return $net
        }
    }
    error "eco: bad reference $reference"
}

proc create_cell {name master_name} {
    set name   [db_name $name]
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: $name is in the database already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::eco_new_insts $name
    return $inst
}

# ----------------------------------------------------------------------------
# State before the patch
# ----------------------------------------------------------------------------

# Nets and their pins, so that every net whose pins change or move is
# rerouted and counted
proc net_pins {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

proc unloaded {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} { return 0 }
    set name [$master getName]
    return [expr {![regexp {^(TAPCELL|FILLER|DECAP|SDF|DFF|ICG|ASYNC)} $name]}]
}

remove_fillers
set cells_before [llength [$block getInsts]]
set dead_before {}
foreach inst [$block getInsts] {
    if {[logic_cell $inst] && [unloaded $inst]} { lappend dead_before [$inst getName] }
}
puts "eco: [llength $dead_before] logic cells had no load before the patch"

set masters_before {}
set places_before  {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set places_before  [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
set pins_before [net_pins $block]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set eco_new_insts {}
set eco_new_nets  {}
set eco_ties      0

# Added registers first, so that their outputs exist for the gates
foreach entry $eco_added_registers {
    lassign $entry name master connections clock
    set inst [create_cell $name $master]
    dict set eco_register_clock $name $clock
}
foreach entry $eco_added_gates {
    lassign $entry name master connections
    create_cell [eco_name $name] $master
}

# Pins of the added cells
foreach entry $eco_added_registers {
    lassign $entry name master connections clock
    set inst [$block findInst $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [net_of $reference]
    }
}
foreach entry $eco_added_gates {
    lassign $entry name master connections
    set inst [$block findInst [eco_name $name]]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [net_of $reference]
    }
}

# Changed endpoints move to their new cones
foreach entry $eco_endpoints {
    lassign $entry cell pin reference
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "eco: endpoint $cell is not in the database"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [net_of $reference]
}
puts "eco: [llength $eco_endpoints] endpoints moved to new cones"

# Registers that the patched design lacks
foreach name $eco_removed_registers {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { odb::dbInst_destroy $inst }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Cells whose loads are all gone are removed, round by round, down the old
# cones. Cells that had no load before the patch are left as they were.
set swept {}
while 1 {
    set round {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name in $dead_before || ![logic_cell $inst] || ![unloaded $inst]} continue
        lappend round $inst
    }
    if {[llength $round] == 0} break
    foreach inst $round {
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
    }
}
set nets_removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr nets_removed
    }
}
puts "eco: [llength $swept] cells of the old cones removed, $nets_removed nets with them"

# ----------------------------------------------------------------------------
# Placement of the added cells
# ----------------------------------------------------------------------------

# Each added cell starts at the centre of the cells that it connects to;
# cells that only connect to other added cells follow in later rounds.
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $eco_new_insts} { dict set placed [$inst getName] [$inst getLocation] }
}
for {set round 0} {$round < 30} {incr round} {
    set moved 0
    foreach name $eco_new_insts {
        if {[dict exists $placed $name]} continue
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name eq $name || ![dict exists $placed $other_name]} continue
                lassign [dict get $placed $other_name] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed $name [list $x $y]
        incr moved
    }
    if {$moved == 0} break
}
foreach name $eco_new_insts {
    if {![dict exists $placed $name]} {
        error "eco: no placed neighbour leads to $name"
    }
}

# Added registers take the clock leaf of the nearest released register on
# the same clock whose leaf has room: no leaf may end with more sinks than
# the fullest leaf of that clock had before the patch, so that leaf slew
# and insertion delay stay as the tree was built.
set leaf_sinks {}
foreach key [array names eco_clock_peers] {
    set fullest 0
    foreach peer $eco_clock_peers($key) {
        set other [$block findInst $peer]
        if {$other eq "NULL"} continue
        set net [[$other findITerm CLK] getNet]
        set count [llength [$net getITerms]]
        dict set leaf_sinks [$net getName] [expr {$count - 1}]
        set fullest [expr {max($fullest, $count - 1)}]
    }
    set leaf_limit($key) $fullest
}
foreach name [dict keys $eco_register_clock] {
    set key  [dict get $eco_register_clock $name]
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach peer $eco_clock_peers($key) {
        set other [$block findInst $peer]
        if {$other eq "NULL"} continue
        set leaf [[[$other findITerm CLK] getNet] getName]
        if {[dict get $leaf_sinks $leaf] >= $leaf_limit($key)} continue
        lassign [$other getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf with room for $name"
    }
    set net [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    dict incr leaf_sinks [$net getName]
    puts [format "eco: %s clocked from %s (%d sinks), %.1f um away" $name [$net getName] \
              [dict get $leaf_sinks [$net getName]] [expr {$best_distance / 1000.0}]]
}

# Only cells that are new or have a new master move: the others are
# locked while the legalizer runs.
proc legalize_changed {block masters_before} {
    set status {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} continue
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
        dict set status $name [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    dict for {name state} $status {
        [$block findInst $name] setPlacementStatus $state
    }
    check_placement
}
legalize_changed $block $masters_before
global_route -end_incremental

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The patch's gates come from synthesis with estimated loads, and some of
# their inputs hang on released nets. Global-route parasitics show the
# paths; repair uses the margins of the release 1.0 global-route stage.
estimate_parasitics -global_routing
puts [format "eco: at global route before repair, worst setup %.1f ps, worst hold %.1f ps" \
          [stage_worst_slack max] [stage_worst_slack min]]
set report_stage eco_groute_unrepaired
source flow/timing.tcl

# The tool layer may hold options that keep repair to the failing paths.
if {![info exists eco_repair_options]} { set eco_repair_options {} }
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 {*}$eco_repair_options
repair_timing -hold  -hold_margin 15 {*}$eco_repair_options
legalize_changed $block $masters_before
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "eco: at global route after repair, worst setup %.1f ps, worst hold %.1f ps" \
          [stage_worst_slack max] [stage_worst_slack min]]
set report_stage eco_groute
source flow/timing.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every net whose pins changed or moved loses its old wires and is routed
# again.
set pins_after [net_pins $block]
set rerouted {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
puts "eco: [llength $rerouted] nets take new routes"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc           $report_dir/eco_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -verbose              1

filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect
set violations [check_routed_drc $report_dir/eco_final_drc.rpt]
if {$violations > 0} {
    error "eco: $violations router violations after fill"
}

# ----------------------------------------------------------------------------
# Account
# ----------------------------------------------------------------------------

set resized {}
set added   {}
set after   {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    dict set after $name 1
    if {![dict exists $masters_before $name]} {
        lappend added $name
    } elseif {[dict get $masters_before $name] ne $master} {
        lappend resized $name
    }
}
set removed {}
set moved   {}
dict for {name master} $masters_before {
    if {![dict exists $after $name]} {
        lappend removed $name
        continue
    }
    set inst [$block findInst $name]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $places_before $name]} {
        lappend moved $name
    }
}
set repair_added [expr {[llength $added] - [llength $eco_new_insts]}]
set handle [open $report_dir/eco_patch.rpt w]
puts $handle "cells added [llength $added] ([llength $eco_new_insts] from the patch, $repair_added by repair)"
puts $handle "registers added [llength $eco_added_registers]"
puts $handle "cells removed [llength $removed] ([llength $swept] of the old cones)"
puts $handle "cells resized [llength $resized]"
puts $handle "cells moved [llength $moved]"
puts $handle "nets rerouted [llength $rerouted]"
foreach entry $eco_added_registers { puts $handle "register [lindex $entry 0]" }
foreach name $added   { puts $handle "added $name" }
foreach name $removed { puts $handle "removed $name" }
foreach name $moved   { puts $handle "moved $name" }
foreach name $resized { puts $handle "resized $name [dict get $masters_before $name] -> [[[$block findInst $name] getMaster] getName]" }
close $handle
puts "eco: [llength $added] cells added ([llength $eco_new_insts] from the patch with [llength $eco_added_registers] registers,\
      $repair_added by repair), [llength $removed] removed, [llength $resized] resized, [llength $rerouted] nets rerouted"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db      $final_dir/enfield_dls.odb
write_def     $final_dir/enfield_dls.def
write_verilog $final_dir/enfield_dls.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/enfield_dls.spef
read_spef  $final_dir/enfield_dls.spef

set report_stage eco
source flow/timing.tcl
