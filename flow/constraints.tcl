# ----------------------------------------------------------------------------
# constraints.tcl
# Functional constraints with scan_en left free
# ----------------------------------------------------------------------------

read_sdc $func_sdc

# The functional mode holds scan_en low. Repair must also see the chain
# links, whose hold is checked in the shift mode, so scan_en is freed here
# and every link is timed at the functional clocks. test_mode stays low,
# since it only turns the reset ports into resets.
unset_case_analysis [get_ports scan_en]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
