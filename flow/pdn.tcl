# ----------------------------------------------------------------------------
# pdn.tcl
# Rails, M8 and M9 mesh, and SRAM straps
# ----------------------------------------------------------------------------
# Sourced by floorplan.tcl once the SRAMs and taps are placed.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# M1 and M2 follow the rails. M9 straps run north to south and are the
# block's supply pins; M8 straps cross them. M3 to M7 stay free for signals,
# apart from one narrow via stack where an M9 strap crosses a rail of its
# net. The stack is as wide as the strap, so the M9 straps are kept narrow
# to leave most M7 tracks free; their pitch keeps a strap of each net over
# every SRAM, even the 8.36 um buffer-status macros.
#
# M8 runs parallel to the rails, and a strap over a rail would cut that
# rail off from M9 along its whole length. Each M8 strap is therefore a
# narrow bar midway between two rails, clear of the via stacks on both.
# pdngen places a horizontal strap by its centre, so the offset is 8.5
# rows.
#
# Each stack has two cuts on every via layer that takes them, at a pitch of
# 0.114 um. That keeps V6 and V7 cuts 82 nm apart, where pdngen's default
# arrays break the deck's 45 nm, and V8 cuts 74 nm apart. With single cuts
# at a 6 um strap pitch, most of the static drop lay in the stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.080 -spacing 5.590 -pitch 11.880 -offset 2.295
# The chip abuts copies on their west and east edges, so the M9 pitch
# divides the die width (45 x 4.05 um) and the straps of every copy lie on
# one chip-wide pattern. The first strap's centre is 1.012 um from the die
# edge, so the gap across a seam equals the spacing inside a copy and the
# outermost straps stay inside the core.
# PDN_COLUMN (the column macro) runs the M9 straps to the die's north and
# south edges instead, so that they meet those of the copies above and
# below; the chip feeds them from its Pad straps across the column.
set pdn_column [expr {[info exists ::env(PDN_COLUMN)] && $::env(PDN_COLUMN) ne "" && $::env(PDN_COLUMN)}]
if {$pdn_column} {
    add_pdn_stripe -grid core -layer M9 -width 0.400 -spacing 1.625 -pitch  4.050 -offset 0.202 -extend_to_boundary
} else {
    add_pdn_stripe -grid core -layer M9 -width 0.400 -spacing 1.625 -pitch  4.050 -offset 0.202
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM straps
# ----------------------------------------------------------------------------

# The fakeram supply pins are M4 bars across the macro. Each M9 strap over a
# macro drops a via stack onto every bar of its net, with the cuts of the
# cell grid.
set sram_mesh [expr {[info exists ::env(PDN_SRAM_MESH)] && $::env(PDN_SRAM_MESH) ne "" && $::env(PDN_SRAM_MESH)}]
set stacked_masters $sram_masters
if {$sram_mesh} {
    set stacked_masters [lsearch -all -inline -not -exact $sram_masters fakeram7_64x28]
}
define_pdn_grid -name sram -macro -cells $stacked_masters -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -max_rows 1 -max_columns 2 -cut_pitch {0.114 0.114}

# PDN_SRAM_MESH (on for the speed grade only) lays an M5 and M6 mesh over
# the retransmission-queue macro. It is the smallest macro, so only four
# M9 straps of each net cross its M4 bars, and it has the macro's worst
# drop at the grade's clock. The M5 straps cross the bars between the M9
# straps, at about 1 um, and the M6 straps join them to the M9 straps; the
# stacks under the M9 straps stay.
if {$sram_mesh} {
    define_pdn_grid -name sram_mesh -macro -cells fakeram7_64x28 -voltage_domains CORE \
        -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid sram_mesh -layer M5 -width 0.120 -spacing 0.387 -pitch 1.014 -offset 0.300
    add_pdn_stripe -grid sram_mesh -layer M6 -width 0.160 -spacing 0.608 -pitch 1.536 -offset 0.300
    add_pdn_connect -grid sram_mesh -layers {M4 M5} -cut_pitch {0.114 0.114}
    add_pdn_connect -grid sram_mesh -layers {M5 M6} -cut_pitch {0.114 0.114}
    add_pdn_connect -grid sram_mesh -layers {M6 M9} -cut_pitch {0.114 0.114}
    add_pdn_connect -grid sram_mesh -layers {M4 M9} -max_rows 1 -max_columns 2 -cut_pitch {0.114 0.114}
}

pdngen

# With the straps run to the boundary, pdngen makes pins of their ends
# alone. The chip drops its V9 cuts onto the straps between the ends, so
# each strap's pin is widened to the whole strap.
if {$pdn_column} {
    set block [ord::get_db_block]
    set m9    [[ord::get_db_tech] findLayer M9]
    foreach net {VDD VSS} {
        set bterm  [$block findBTerm $net]
        set straps {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m9} {
                    dict set straps [list [$box xMin] [$box xMax]] 1
                }
            }
            odb::dbBPin_destroy $bpin
        }
        foreach strap [lsort -integer -index 0 [dict keys $straps]] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 [lindex $strap 0] 0 [lindex $strap 1] [[$block getDieArea] yMax]
            $bpin setPlacementStatus FIRM
        }
        puts "pdn: $net has [dict size $straps] M9 pins from the die's south edge to its north edge"
    }
}

# Every rail, strap and SRAM pin must reach the M9 pins.
check_power_grid -net VDD
check_power_grid -net VSS
