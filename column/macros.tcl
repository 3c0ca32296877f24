# ----------------------------------------------------------------------------
# macros.tcl
# SRAM placement of the column macro (release 1.7)
# ----------------------------------------------------------------------------
# Sourced by flow/floorplan.tcl in place of its own SRAM placement. The
# procedures srams_of and master_size and the core corners come from there;
# column/pins.tcl reads the positions set here.

set halo 1.0

lassign [srams_of fakeram_256x128] cqi_west cqi_east
lassign [srams_of fakeram_256x64]  thr_west thr_east
lassign [srams_of fakeram7_256x32] bsr_west bsr_east
lassign [srams_of fakeram7_64x28]  rtx
lassign [master_size fakeram_256x128] cqi_width cqi_height
lassign [master_size fakeram_256x64]  thr_width thr_height
lassign [master_size fakeram7_256x32] bsr_width bsr_height
lassign [master_size fakeram7_64x28]  rtx_width rtx_height

# Every fakeram has its pins on its west edge in R0. The western macro of a
# pair is mirrored (MY) so that both pin edges face the pair's channel. A
# macro's lower edge lies on a multiple of 2.16 um, where rows (0.27 um)
# and the M4 pin tracks (0.048 um) meet.
proc grid_y {value} {
    expr {2.16 * floor($value / 2.16 + 1e-9)}
}

# ----------------------------------------------------------------------------
# CQI pair, north edge, east side
# ----------------------------------------------------------------------------

# The eastern macro stands on the core's east edge, so the pair meets that
# edge only above the grant band. The channel keeps the 18 um of releases
# 1.3 to 1.6, where the bank multiplexers of 256 read bits sit.
set cqi_channel 18.0
set cqi_y       [grid_y [expr {$core_y1 - $cqi_height}]]
set cqi_east_x  [expr {$core_x1 - $cqi_width}]
set cqi_west_x  [expr {$cqi_east_x - $cqi_channel - $cqi_width}]
place_macro -macro_name $cqi_west -orientation MY -location [list $cqi_west_x $cqi_y]
place_macro -macro_name $cqi_east -orientation R0 -location [list $cqi_east_x $cqi_y]

# ----------------------------------------------------------------------------
# Throughput and buffer-status pairs, one row against the south edge
# ----------------------------------------------------------------------------

# The row starts east of the ring and strobe band and ends about 10 um from
# the east edge, so that no halo stands against the west, east or south
# pin bands. The throughput pair is west, nearer the ingest logic, and the
# buffer-status pair east, nearer the sequencer and the grant logic. The
# two pairs stand back to back, 2.16 um apart. Both channels are 16 um,
# above the 14 um that the bank multiplexers of 128 and 64 read bits need.
# At 13.23 um from the die edge no M9 strap lies within 0.3 um of a pin
# edge, where pdngen would drop the strap's stacks onto the macro's bars.
set row_y        [grid_y [expr {$core_y0 + 2.16}]]
set row_x        13.23
set thr_channel  16.0
set bsr_channel  16.0
set thr_west_x   $row_x
set thr_east_x   [expr {$thr_west_x + $thr_width + $thr_channel}]
set bsr_west_x   [expr {$thr_east_x + $thr_width + 2.16}]
set bsr_east_x   [expr {$bsr_west_x + $bsr_width + $bsr_channel}]
set row_x1       [expr {$bsr_east_x + $bsr_width}]
place_macro -macro_name $thr_west -orientation MY -location [list $thr_west_x $row_y]
place_macro -macro_name $thr_east -orientation R0 -location [list $thr_east_x $row_y]
place_macro -macro_name $bsr_west -orientation MY -location [list $bsr_west_x $row_y]
place_macro -macro_name $bsr_east -orientation R0 -location [list $bsr_east_x $row_y]

# ----------------------------------------------------------------------------
# Retransmission queue, over the buffer-status pair
# ----------------------------------------------------------------------------

# The queue stands on the western buffer-status macro, halos touching, with
# its pins facing west toward the sequencer.
set rtx_x [expr {$bsr_west_x}]
set rtx_y [grid_y [expr {$row_y + $bsr_height + 1.2}]]
place_macro -macro_name $rtx -orientation R0 -location [list $rtx_x $rtx_y]

puts [format "macros: CQI pair %.2f to %.2f um at %.2f um, south row %.2f to %.2f um at %.2f um, queue at (%.2f, %.2f) um" \
    $cqi_west_x $core_x1 $cqi_y $row_x $row_x1 $row_y $rtx_x $rtx_y]

# ----------------------------------------------------------------------------
# Room for the pin escapes
# ----------------------------------------------------------------------------

# As in releases 1.3 to 1.6, a placement blockage of 3.8 um in front of
# each pin edge keeps cells off the strip where the SRAM's M2 and M4 wires
# leave it, starting 0.2 um past the halo so that the end caps stay outside.
set pin_band     4.0
set pin_band_gap 0.2

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "R0"} {
        set band [list [expr {$x0 - $halo - $pin_band}] $y0 [expr {$x0 - $halo - $pin_band_gap}] $y1]
    } else {
        set band [list [expr {$x1 + $halo + $pin_band_gap}] $y0 [expr {$x1 + $halo + $pin_band}] $y1]
    }
    lset band 0 [expr {max([lindex $band 0], $core_x0)}]
    lset band 2 [expr {min([lindex $band 2], $core_x1)}]
    if {[lindex $band 2] - [lindex $band 0] < 0.5} continue
    create_blockage -region $band
    puts [format "macros: pin strip of %s, %.2f to %.2f um by %.2f to %.2f um" \
        [$inst getName] {*}[lmap i {0 2 1 3} {lindex $band $i}]]
}
