# ----------------------------------------------------------------------------
# check_placed.tcl
# Placed design: constraints, macros and supplies
# ----------------------------------------------------------------------------
# Run from the repository root with FLOW_DIR and CHECK_STAGE (default
# 2_place) in the environment. Exits 1 on the first class of fault found.

set start_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "2_place"}]
source flow/setup.tcl

set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Unmatched names only warn in read_sdc, so the warnings are caught here.
with_output_to_variable sdc_log {
    read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/enfield_dls_func.sdc"}]
}
puts $sdc_log
foreach line [split $sdc_log "\n"] {
    if {[regexp {(?i)warning|error|not found} $line]} {
        lappend faults "sdc: $line"
    }
}

with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts $setup_log
foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
        lappend faults "check_setup: $line"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults "macro $name is off the manufacturing grid"
    }
}
if {[llength $macros] != 7} {
    lappend faults "expected 7 macros, found [llength $macros]"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

with_output_to_variable placement_log {
    catch {check_placement -verbose} placement_error
}
puts $placement_log
if {[info exists placement_error] && $placement_error ne ""} {
    lappend faults "check_placement: $placement_error"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} grid_error]} {
        lappend faults "check_power_grid $net: $grid_error"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults] > 0} {
    foreach fault $faults { puts "FAIL $fault" }
    puts "check_placed: [llength $faults] faults ($unconnected unconnected supply pins)"
    exit 1
}
puts "check_placed: PASS ([llength $macros] macros, supplies connected, constraints clean)"
exit 0
