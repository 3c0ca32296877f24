# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clock pins and repair after the tree
# ----------------------------------------------------------------------------

set start_stage 2_place
set corners     {slow fast}
source flow/setup.tcl
source flow/constraints.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock wire model
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 to M7, so it is built with the M5 values (19 ohm/um).
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own and clock
# them well before the registers. Their pins leave the net here and hang on
# the register tree once it is built. Where each SRAM has a clock gate of
# its own (SRAM_CLOCK_GATES), the gate's clock pin leaves the net instead,
# and the gate later takes the place of the SRAM's buffer.
set sram_gates [expr {[info exists ::env(SRAM_CLOCK_GATES)] && $::env(SRAM_CLOCK_GATES)}]

proc sram_gate {sram} {
    set net [[$sram findITerm clk] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
            if {[string match ICG* [[$gate getMaster] getName]] && [[$iterm getMTerm] getName] eq "GCLK"} {
                return $gate
            }
        }
    }
    error "cts: the clock pin of [$sram getName] is not on a clock gate's output"
}

set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {$sram_gates} {
        set gate [sram_gate $inst]
        set pin  [$gate findITerm CLK]
    } else {
        set gate ""
        set pin  [$inst findITerm clk]
    }
    lappend sram_clocks [list $inst [[$pin getNet] getName] $gate]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# LVT buffers only, for a short insertion, and gated branches balanced
# against the free ones. The tool's own options bound skew at 30 ps and the
# slew at register pins at 75 ps at SS, which keeps them well under 60 ps
# at TT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                   BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf       BUFx16f_ASAP7_75t_L \
    -buf_list       $clock_buffers \
    -balance_levels \
    {*}$cts_tool_options
report_cts -out_file $flow_dir/reports/cts.rpt

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest leaf buffer of the register tree, so that it
# sits at the leaf level like a cluster of registers. Only leaves that reach
# the SRAM's own clock net through buffers alone qualify: a leaf behind a
# clock gate would clock the SRAM only when that gate is open.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ungated_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            dict lappend leaf_buffers [ungated_root [[$inst findITerm A] getNet]] $inst
            break
        }
    }
}

# A clock gate stands where the buffer would, with the drive of the leaf
# buffer it sits beside, up to ICGx5.
proc gate_master {leaf} {
    regexp {BUFx([0-9]+)} [[$leaf getMaster] getName] -> drive
    foreach size {5 4 3 2} {
        if {$drive >= $size} { return ICGx${size}_ASAP7_75t_L }
    }
    return ICGx2_ASAP7_75t_L
}

foreach entry $sram_clocks {
    lassign $entry sram root_name gate
    set clock_pin [$sram findITerm clk]
    lassign [pin_center $clock_pin] pin_x pin_y
    if {![dict exists $leaf_buffers $root_name]} {
        error "cts: no leaf buffer of $root_name drives registers without a clock gate"
    }
    set nearest ""
    set best 1e30
    foreach leaf [dict get $leaf_buffers $root_name] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set parent [[$nearest findITerm A] getNet]

    # The buffer stands outside the SRAM's halo, on the side of its pins.
    lassign [$sram getLocation] sram_x sram_y
    set side [expr {$pin_x < $sram_x + [[$sram getMaster] getWidth] / 2 ? -1 : 1}]
    set buffer_x [expr {$pin_x + $side * 2 * $dbu}]

    if {$gate ne ""} {
        $gate swapMaster [[ord::get_db] findMaster [gate_master $nearest]]
        $gate setLocation $buffer_x $pin_y
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $parent
        [$clock_pin getNet] setSigType CLOCK
        if {[ungated_root $parent] ne $root_name} {
            error "cts: the clock gate of [$sram getName] does not reach $root_name through buffers alone"
        }
        if {[sram_gate $sram] ne $gate} {
            error "cts: [$sram getName] is not on the output of its clock gate [$gate getName]"
        }
        puts [format "cts: %s through %s (%s) on %s, %.1f um from leaf %s" [$sram getName] [$gate getName] \
            [[$gate getMaster] getName] [$parent getName] [expr {double($best) / $dbu}] [$nearest getName]]
        continue
    }

    set name "[$sram getName]_clock_buffer"
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "[$sram getName]_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    if {[ungated_root $net] ne $root_name} {
        error "cts: [$sram getName] hangs on a gated branch"
    }
    puts [format "cts: %s on %s, %.1f um from leaf %s" [$sram getName] [$parent getName] \
        [expr {double($best) / $dbu}] [$nearest getName]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/constraints.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# scan_en is timed in the layout's constraints, so placement has already
# built its buffer tree from the port buffer. The tree's levels are written
# down here, beside the clock trees, for review.
proc scan_enable_levels {net depth} {
    global scan_buffers scan_sinks
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            dict incr scan_buffers $depth
            scan_enable_levels [[$inst findITerm Y] getNet] [expr {$depth + 1}]
        } else {
            dict incr scan_sinks $depth
        }
    }
}
set scan_buffers {}
set scan_sinks   {}
scan_enable_levels [[$block findBTerm scan_en] getNet] 0
set handle [open $flow_dir/reports/scan_en_tree.rpt w]
puts $handle "# Generated by flow/cts.tcl; buffers and sinks of scan_en by depth from the port."
puts $handle [format "%-6s %8s %8s" depth buffers sinks]
foreach depth [lsort -integer -unique [concat [dict keys $scan_buffers] [dict keys $scan_sinks]]] {
    puts $handle [format "%-6d %8d %8d" $depth \
        [expr {[dict exists $scan_buffers $depth] ? [dict get $scan_buffers $depth] : 0}] \
        [expr {[dict exists $scan_sinks $depth] ? [dict get $scan_sinks $depth] : 0}]]
}
close $handle

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold  -hold_margin 15
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage cts
source flow/timing.tcl

report_design_area
write_db  $flow_dir/3_cts.odb
write_def $flow_dir/3_cts.def
