# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Stitch the scan flops into eight chains by placement
# ----------------------------------------------------------------------------
# Sourced by place.tcl after the first global placement. Chains 0 to 6 hold
# the core_clk flops in seven stripes from west to east, and chain 7 holds
# the ring_clk flops. scan_in[i] feeds chain i and its last QN drives
# scan_out[i], so every chain inverts at each flop.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates; empty where the clock comes from logic.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flops in the fan-in of a data pin, up to six cells back.
proc source_flops {iterm} {
    set found    {}
    set frontier [list [$iterm getNet]]
    set seen     {}
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
                lappend found $inst
                continue
            }
            if {[[$inst getMaster] isBlock]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend next [$input getNet] }
            }
        }
        set frontier $next
    }
    return $found
}

set domain   [dict create core_clk {} ring_clk {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        set port [clock_port [$inst findITerm CLK]]
        if {![dict exists $domain $port]} {
            error "scan_stitch: [$inst getName] is clocked by '$port', not core_clk or ring_clk"
        }
        dict lappend domain $port $inst
        dict set clock_of [$inst getName] $port
    }
}

# A first synchronizer stage takes its data from a flop of the other clock,
# directly or through a little logic (a reset seen across the domains). No
# chain may end on one, since scan_out would then read it in every mode.
# Flops that capture held handshake data count too, which costs nothing.
proc is_first_stage {inst} {
    set own [dict get $::clock_of [$inst getName]]
    foreach source [source_flops [$inst findITerm D]] {
        set name [$source getName]
        set port [expr {[dict exists $::clock_of $name] ? [dict get $::clock_of $name] :
                        [clock_port [$source findITerm CLK]]}]
        if {$port ne "" && $port ne $own} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Up the western half of a stripe and down its eastern half, in bands of
# eight rows, so that a chain starts and ends near the south edge.
proc order_stripe {insts} {
    set points {}
    foreach inst $insts {
        lassign [location $inst] x y
        lappend points [list $inst $x $y]
    }
    set points [lsort -real -index 1 $points]
    set half   [expr {[llength $points] / 2}]
    set order  {}
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {up down} {
        set bands {}
        foreach point $part {
            dict lappend bands [expr {int([lindex $point 2] / 2.16)}] $point
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set flip 0
        foreach key $keys {
            set band [lsort -real -index 1 [dict get $bands $key]]
            if {$flip} { set band [lreverse $band] }
            foreach point $band { lappend order [lindex $point 0] }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

set core_flops [dict get $domain core_clk]
set ring_flops [dict get $domain ring_clk]
if {![llength $core_flops] || ![llength $ring_flops]} {
    error "scan_stitch: [llength $core_flops] core_clk and [llength $ring_flops] ring_clk scan flops"
}

set by_x {}
foreach inst $core_flops {
    lappend by_x [list $inst [lindex [location $inst] 0]]
}
set by_x [lsort -real -index 1 $by_x]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last  [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [order_stripe [lmap item [lrange $by_x $first $last] { lindex $item 0 }]]
}
lappend chains [order_stripe $ring_flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set report       {}
set tied_nets    {}
set first_stages {}
for {set chain 0} {$chain < 8} {incr chain} {
    set order [lindex $chains $chain]

    # Move a first synchronizer stage off the end of the chain.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [is_first_stage [lindex $order $end]]} {
        lappend first_stages [[lindex $order $end] getName]
        set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
        incr end -1
    }
    if {[is_first_stage [lindex $order end]]} {
        error "scan_stitch: chain $chain can only end on a synchronizer"
    }

    set net [port_net "scan_in\[$chain\]"]
    set index 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$index"]
            $output connect $net
        }
        incr index
    }

    # scan_out is tied low in the RTL; the tie goes once nothing else reads it.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        lappend tied_nets $old
    }
    $bterm connect $net

    lappend report [list $chain [dict get $clock_of [[lindex $order 0] getName]] [llength $order] \
                         [[lindex $order 0] getName] [[lindex $order end] getName]]
}

foreach net [lsort -unique $tied_nets] {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} {
        # Other constants share the tie; the net keeps them under a name of
        # its own, so that no net looks like the port it left.
        $net rename "[$net getName]_tie"
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^TIE} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}

set handle [open $flow_dir/reports/scan_chains.rpt w]
puts $handle "# Generated by flow/scan_stitch.tcl"
puts $handle [format "%-6s %-9s %7s  %s" chain clock length "first / last"]
foreach row $report {
    lassign $row chain clock length first last
    puts $handle [format "%-6d %-9s %7d  %s / %s" $chain $clock $length \
        [string map {\\ {}} $first] [string map {\\ {}} $last]]
    puts [format "scan_stitch: chain %d %-9s %5d flops" $chain $clock $length]
}
puts $handle "# moved off a chain end as first synchronizer stages: [llength $first_stages]"
foreach name [lsort $first_stages] { puts $handle "#   [string map {\\ {}} $name]" }
close $handle
