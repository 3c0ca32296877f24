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
add_pdn_stripe -grid core -layer M9 -width 0.400 -spacing 1.625 -pitch  4.050 -offset 0.202
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM straps
# ----------------------------------------------------------------------------

# The fakeram supply pins are M4 bars across the macro. Each M9 strap over a
# macro drops a via stack onto every bar of its net, with the cuts of the
# cell grid.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -max_rows 1 -max_columns 2 -cut_pitch {0.114 0.114}

pdngen

# Every rail, strap and SRAM pin must reach the M9 pins.
check_power_grid -net VDD
check_power_grid -net VSS
