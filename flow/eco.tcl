# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the final routed database
# ----------------------------------------------------------------------------

set start_stage final/enfield_dls
set corners     {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set final_dir $flow_dir/final
set block     [ord::get_db_block]
file mkdir $flow_dir/reports

# Margins over the extracted slack; ECO_HOLD_MARGIN and ECO_SETUP_MARGIN
# (ps) raise them for a round that must leave more in hand.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0}]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

read_spef $final_dir/enfield_dls.spef
set setup_before [stage_worst_slack max]
set hold_before  [stage_worst_slack min]
puts [format "eco: before, worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin} {
    puts "eco: nothing to mend, the final database is left as it is"
    exit 0
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Instances and their nets before the edit, so that every net whose pins
# change or move can be found afterwards.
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

remove_fillers
set before [net_pins $block]

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement

set after   [net_pins $block]
set touched 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: $touched nets take new routes"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing, fill and results
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc           $flow_dir/reports/eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -verbose              1
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect
set violations [check_routed_drc $flow_dir/reports/eco_final_drc.rpt]
if {$violations > 0} {
    error "eco: $violations router violations after fill"
}

write_db      $final_dir/enfield_dls.odb
write_def     $final_dir/enfield_dls.def
write_verilog $final_dir/enfield_dls.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/enfield_dls.spef
read_spef  $final_dir/enfield_dls.spef
puts [format "eco: after, worst setup %.1f ps, worst hold %.1f ps" [stage_worst_slack max] [stage_worst_slack min]]

set report_stage eco
source flow/timing.tcl
