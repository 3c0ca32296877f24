# ----------------------------------------------------------------------------
# spare_cells.tcl
# Spare-cell groups on a regular grid over the standard-cell area
# ----------------------------------------------------------------------------
# Sourced by place.tcl after the first global placement and before the scan
# chains are stitched, when SPARE_CELLS is 1 (the compact derivative only).
#
# Each group holds what a later metal-only fix of this design most often
# needs, in two adjacent rows, and its cells are named spare_<group>_<kind>.
# The gates have every input tied to one of the group's tie cells and their
# outputs open; they and the tie cells are placed FIRM and marked
# do-not-touch, so that repair, resizing and filler insertion leave them
# alone. The spare flops have their data input tied low, their clock pin on
# the core_clk net and their scan enable on scan_en, and the stitch that
# follows puts them on the chains. They are placed FIRM, so that they stay
# in their group, but they are not marked do-not-touch, since the tree
# builder stops on such a flop.
#
# Group points lie at the centres of the cells of a grid over the core,
# with the fewest cells whose half-diagonal is at most 14 um, so that no
# point of the core is more than about 15 um from a group. A point
# that falls on an SRAM, its halo or a tap moves to the nearest free place
# in the rows. The groups are written to reports/spare_cells.csv.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Largest distance from a point of the core to the centre of its grid cell
set spare_reach 14.0

# kind, master, count and row (0 the lower, 1 the upper) of a group
set spare_contents {
    flop  SDFHx1_ASAP7_75t_R  2 0
    tielo TIELOx1_ASAP7_75t_R 1 0
    tiehi TIEHIx1_ASAP7_75t_R 1 0
    nand2 NAND2x1_ASAP7_75t_R 1 1
    nor2  NOR2x1_ASAP7_75t_R  1 1
    inv   INVx1_ASAP7_75t_R   2 1
    buf   BUFx2_ASAP7_75t_R   1 1
    aoi22 AOI22x1_ASAP7_75t_R 1 1
    oai22 OAI22x1_ASAP7_75t_R 1 1
    xor2  XOR2x1_ASAP7_75t_R  1 1
}

# The tie cell that each gate's inputs go to. NAND2 and AOI22 take the high
# tie and the rest the low one, so that both tie cells drive something and
# every gate output rests at a known level.
set tie_of {nand2 tiehi aoi22 tiehi nor2 tielo inv tielo buf tielo oai22 tielo xor2 tielo flop tielo}

# Width of each of the two rows of a group, in dbu
set row_width {0 0}
foreach {kind master_name count row} $spare_contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare_cells: no master $master_name" }
    lset row_width $row [expr {[lindex $row_width $row] + $count * [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_width]

# ----------------------------------------------------------------------------
# Free row spans
# ----------------------------------------------------------------------------

# Row extents by y, with their orientation. Rows stop a halo from each
# SRAM, so a span in a row is clear of the macros.
set row_spans  {}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Fixed cells (taps, SRAMs, groups placed so far) by row
set fixed_boxes {}
proc add_fixed {x0 y0 x1 y1} {
    global fixed_boxes row_spans row_height
    foreach y [dict keys $row_spans] {
        if {$y < $y1 && $y + $row_height > $y0} {
            dict lappend fixed_boxes $y [list $x0 $x1]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        add_fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
# Placement blockages, partial ones too, take no spare group.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free intervals of one row: its spans less the fixed cells in it
proc free_intervals {y} {
    global row_spans fixed_boxes
    set blocked [expr {[dict exists $fixed_boxes $y] ? [lsort -integer -index 0 [dict get $fixed_boxes $y]] : {}}]
    set free {}
    foreach span [dict get $row_spans $y] {
        lassign $span start end
        foreach box $blocked {
            lassign $box b0 b1
            if {$b1 <= $start || $b0 >= $end} continue
            if {$b0 > $start} { lappend free [list $start $b0] }
            set start [expr {max($start, $b1)}]
        }
        if {$end > $start} { lappend free [list $start $end] }
    }
    return $free
}

proc intersect {a b} {
    set out {}
    foreach i $a {
        foreach j $b {
            set lo [expr {max([lindex $i 0], [lindex $j 0])}]
            set hi [expr {min([lindex $i 1], [lindex $j 1])}]
            if {$hi > $lo} { lappend out [list $lo $hi] }
        }
    }
    return $out
}

# The free place for a group nearest to the point (x, y), as the lower
# left corner of its lower row, on the site grid.
proc nearest_place {x y} {
    global row_spans row_height site_width group_width
    set best {}
    set best_distance 1e30
    set ys [lsort -integer [dict keys $row_spans]]
    foreach y0 $ys {
        set y1 [expr {$y0 + $row_height}]
        if {![dict exists $row_spans $y1]} continue
        set dy [expr {abs($y0 + $row_height - $y)}]
        if {$dy >= $best_distance} continue
        foreach interval [intersect [free_intervals $y0] [free_intervals $y1]] {
            lassign $interval lo hi
            # Site-aligned start, within the interval
            set first [expr {$site_width * int(ceil(double($lo) / $site_width))}]
            set last  [expr {$site_width * int(floor(double($hi - $group_width) / $site_width))}]
            if {$last < $first} continue
            set want [expr {$site_width * round(double($x - $group_width / 2) / $site_width)}]
            set x0 [expr {min(max($want, $first), $last)}]
            set dx [expr {abs($x0 + $group_width / 2 - $x)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $x0 $y0]
            }
        }
    }
    if {![llength $best]} { error "spare_cells: no free place for a group near ($x, $y)" }
    return [concat $best $best_distance]
}

# ----------------------------------------------------------------------------
# Nets the spare flops join
# ----------------------------------------------------------------------------

proc port_net_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "spare_cells: port $name has no net" }
    return [$bterm getNet]
}
set clock_net  [port_net_of core_clk]
set enable_net [$block findNet scan_en]
if {$enable_net eq "NULL"} { error "spare_cells: no scan_en net" }

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_w  [expr {[$core xMax] - [$core xMin]}]
set core_h  [expr {[$core yMax] - [$core yMin]}]
set columns 0
set lines   0
for {set c 1} {$c <= 40} {incr c} {
    for {set l 1} {$l <= 40} {incr l} {
        set reach [expr {hypot($core_w / (2.0 * $c), $core_h / (2.0 * $l)) / $dbu}]
        if {$reach > $spare_reach} continue
        # The fewest groups; of as many, the squarest cells
        set skew [expr {abs(log(($core_w / double($c)) / ($core_h / double($l))))}]
        if {!$columns || $c * $l < $columns * $lines
            || ($c * $l == $columns * $lines && $skew < $best_skew)} {
            set columns $c
            set lines $l
            set best_skew $skew
        }
        break
    }
}
set step_x  [expr {double($core_w) / $columns}]
set step_y  [expr {double($core_h) / $lines}]

set map {}
set created 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set group [format "r%dc%d" $line $column]
        set point_x [expr {$core_x0 + ($column + 0.5) * $step_x}]
        set point_y [expr {$core_y0 + ($line + 0.5) * $step_y}]
        lassign [nearest_place $point_x $point_y] x0 y0 moved

        # Cells of the group, left to right in each row
        set cursor [list $x0 $x0]
        set cells  {}
        set nets   {}
        # The tie nets are named for their level, since a net may not share
        # a cell's name in the netlist.
        foreach tie {tielo tiehi} level {zero one} {
            set net [odb::dbNet_create $block "spare_${group}_$level"]
            dict set nets $tie $net
        }
        foreach {kind master_name count row} $spare_contents {
            set master [$db findMaster $master_name]
            for {set index 0} {$index < $count} {incr index} {
                set name [expr {$count > 1 ? "spare_${group}_${kind}$index" : "spare_${group}_$kind"}]
                set inst [odb::dbInst_create $block $master $name]
                set y [expr {$y0 + $row * $row_height}]
                $inst setOrient    [dict get $row_orient $y]
                $inst setLocation  [lindex $cursor $row] $y
                $inst setPlacementStatus FIRM
                lset cursor $row [expr {[lindex $cursor $row] + [$master getWidth]}]
                lappend cells $name
                incr created

                if {$kind in {tielo tiehi}} {
                    [$inst findITerm [expr {$kind eq "tielo" ? "L" : "H"}]] connect [dict get $nets $kind]
                    $inst setDoNotTouch 1
                    continue
                }
                set tie [dict get $nets [dict get $tie_of $kind]]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set pin [[$iterm getMTerm] getName]
                    if {$kind eq "flop"} {
                        switch $pin {
                            D   { $iterm connect $tie }
                            CLK { $iterm connect $clock_net }
                            SE  { $iterm connect $enable_net }
                            SI  {}
                            default { error "spare_cells: flop pin $pin" }
                        }
                    } else {
                        $iterm connect $tie
                    }
                }
                if {$kind ne "flop"} { $inst setDoNotTouch 1 }
            }
        }
        # The tie nets are marked once every pin is on them.
        dict for {tie net} $nets { $net setDoNotTouch 1 }
        add_fixed $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + 2 * $row_height}]
        lappend map [list $group [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                         [expr {$point_x / $dbu}] [expr {$point_y / $dbu}] [expr {$moved / $dbu}] $cells]
    }
}
global_connect

set handle [open $flow_dir/reports/spare_cells.csv w]
puts $handle "# Generated by flow/spare_cells.tcl: spare-cell groups at placement, lower left corner in um."
puts $handle "group,x_um,y_um,grid_x_um,grid_y_um,moved_um,cells"
foreach entry $map {
    lassign $entry group x y gx gy moved cells
    puts $handle [format "%s,%.3f,%.3f,%.3f,%.3f,%.3f,%s" $group $x $y $gx $gy $moved [join $cells " "]]
}
close $handle
puts [format "spare_cells: %d groups on a %d x %d grid of %.2f x %.2f um, %d cells" \
    [llength $map] $columns $lines [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] \
    $created]
