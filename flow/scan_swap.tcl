# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replace each flop by its scan twin
# ----------------------------------------------------------------------------
# Sourced by floorplan.tcl. DFFHQN and DFFLQN become SDFH and SDFL of the
# same drive and threshold; the twins store the same QN while SE is low.
# SE goes to scan_en, and SI stays open until the chains are stitched after
# placement. Flops with an asynchronous reset have no twin and stay out of
# the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQN|DFFLQN)x(\d)(_ASAP7_75t_\w+)$} $master_name -> kind drive suffix]} {
        if {[regexp {^DFF|^ASYNC} $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin_name [expr {$kind eq "DFFHQN" ? "SDFH" : "SDFL"}]x$drive$suffix
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no master $twin_name for [$inst getName]"
    }
    # The twins have more pins than the flops, so the cell is rebuilt under
    # the same name rather than swapped in place.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}\$unscanned"
    set scan_flop [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan_swap: $swapped flops swapped, [llength $kept] left without a scan twin"
foreach name $kept {
    puts "scan_swap:   $name"
}
