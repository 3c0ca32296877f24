# ----------------------------------------------------------------------------
# laypnr_hooks.tcl
# laypnr's own options and commands for the layout scripts
# ----------------------------------------------------------------------------
# PNR_RUN names this file in PNR_HOOKS, and flow/setup.tcl sources it. A
# change of layout tool replaces these with the new tool's equivalents.

# Clock tree: skew bound with the routing reserve, slew bound at register
# clock pins, buffers only. Without the skew bound laypnr spends skew on
# data paths.
set cts_tool_options {-max_skew 30 -max_sink_slew 75 -no_inverters}

# The router's checker over a routed database, with no routing; returns
# the number of violations in the report.
proc check_routed_drc {report_file} {
    detailed_route -check_only -output_drc $report_file
    set handle [open $report_file]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

# Worst setup (max) or hold (min) slack, at one corner or over all.
proc stage_worst_slack {side {corner ""}} {
    set words [list -$side]
    if {$corner ne ""} { lappend words -corner $corner }
    return [worst_slack {*}$words]
}

# Timing repair in an ECO: only cells of failing paths are resized, so
# that paths that met keep their cells.
set eco_repair_options {-few_cells}

# Metal-only change: the router neither cures antennas, which would add
# cells or climb to held layers, nor weighs timing while it wires the
# patch's nets, and keeps those nets to the given layers as far as it can.
set metal_eco_route_options {-skip_antennas -no_timing}
proc metal_eco_keep_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Opens, dead ends, rings and joints by metal alone; returns the count.
proc wiring_faults {} {
    return [check_wiring -verbose]
}
