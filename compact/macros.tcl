# ----------------------------------------------------------------------------
# macros.tcl
# SRAM placement of the compact derivative (release 1.3)
# ----------------------------------------------------------------------------
# Sourced by flow/floorplan.tcl in place of its own SRAM placement when
# MACRO_PLACEMENT names this file. The procedures srams_of and master_size
# and the core corners come from there; this file sets channel, halo and
# band_y, which the taps and pins.tcl read.
#
# The data flow is release 1.0's: the CQI pair at the west side, the
# throughput pair over the buffer-status pair at the east side, the lane
# tiles and the sequencer's ranking in the middle, the retransmission
# queue south of them beside the sequencer. In the 160.38 um core the two
# sides take 51.44 um each, which leaves about 57.5 um of middle.

# The pins of every fakeram lie on its west edge in R0. Each pair faces a
# shared channel: the western macro is mirrored (MY) and the eastern one is
# not. The channel keeps release 1.0's 18 um, above the 14 um that the read
# muxes and read registers need; a narrower channel would give the middle
# only about 2 um a channel while the bank logic of 256 read bits crowds
# the channel mouths.
set channel 18.0
set halo    1.0

lassign [srams_of fakeram_256x128] cqi_west cqi_east
lassign [srams_of fakeram_256x64]  thr_west thr_east
lassign [srams_of fakeram7_256x32] bsr_west bsr_east
lassign [srams_of fakeram7_64x28]  rtx
lassign [master_size fakeram_256x128] cqi_width cqi_height
lassign [master_size fakeram_256x64]  thr_width thr_height
lassign [master_size fakeram7_256x32] bsr_width bsr_height
lassign [master_size fakeram7_64x28]  rtx_width rtx_height

# The 84 um CQI macros fill about 80% of the 106.92 um core height. The
# band is centred on the core, its lower edge on a multiple of 2.16 um
# where rows (0.27 um) and the M4 pin tracks (0.048 um) meet. That leaves
# about 11 um of rows below the band, where the ring and strobe pins enter,
# and about 10 um above it, under the ingest pins.
set band_y [expr {2.16 * round(($core_y0 + ($core_height - $cqi_height) / 2.0) / 2.16)}]

# CQI pair, west side, the western macro on the core edge
place_macro -macro_name $cqi_west -orientation MY \
    -location [list $core_x0 $band_y]
place_macro -macro_name $cqi_east -orientation R0 \
    -location [list [expr {$core_x0 + $cqi_width + $channel}] $band_y]

# Throughput pair over the buffer-status pair, east side, the eastern
# column on the core edge. As in release 1.0 a gap of 2.16 um parts the
# two pairs, since the lowest read pin of a throughput macro lies 0.048 um
# above its edge. The narrow eastern buffer-status macro stands on the
# core edge, so that no row under 14 um is left beside it; its pins face
# the channel, which is wider at that height.
set east_column [expr {$core_x1 - $thr_width}]
set west_edge   [expr {$east_column - $channel}]
set thr_y       [expr {$band_y + $bsr_height + 2.16}]
place_macro -macro_name $thr_west -orientation MY \
    -location [list [expr {$west_edge - $thr_width}] $thr_y]
place_macro -macro_name $thr_east -orientation R0 \
    -location [list $east_column $thr_y]
place_macro -macro_name $bsr_west -orientation MY \
    -location [list [expr {$west_edge - $bsr_width}] $band_y]
place_macro -macro_name $bsr_east -orientation R0 \
    -location [list [expr {$core_x1 - $bsr_width}] $band_y]

# Retransmission queue beside the sequencer, which the placer gathers east
# of the middle, south of the throughput pair (its cells' mean place was
# (112, 41) um in the first placement). The queue stands against the west
# halo of the western buffer-status macro, its halo touching that macro's,
# with its pins facing west toward the grant logic and the registers. In
# release 1.0's place, south of the lane tiles in the middle, its 14.6 um
# obstruction of M1 to M4 lay across the way of the sequencer's, grant and
# register traffic, and global route overflowed over it (run record R17).
set middle_x0 [expr {$core_x0 + 2 * $cqi_width + $channel}]
set middle_x1 [expr {$west_edge - $thr_width}]
set rtx_x [expr {0.054 * round(($west_edge - $bsr_width - 2 * $halo - $rtx_width) / 0.054)}]
set rtx_y [expr {2.16 * round(($core_y0 + 0.26 * $core_height) / 2.16)}]
place_macro -macro_name $rtx -orientation R0 -location [list $rtx_x $rtx_y]

puts [format "macros: middle of the core %.2f to %.2f um (%.2f um wide), band at %.2f um" \
    $middle_x0 $middle_x1 [expr {$middle_x1 - $middle_x0}] $band_y]

# ----------------------------------------------------------------------------
# Room for the pin escapes
# ----------------------------------------------------------------------------

# Every SRAM has all its pins on one edge, over 300 on a CQI macro and 70
# on the 6 um edge of the retransmission queue, and its M1 to M4 are
# obstructed, so its wires leave that edge on M2 and M4 among the cells in
# front of it. At the compact core's density the placer fills that strip
# as tightly as any other, and global route overflowed by a track at the
# pin edges of u_cqi_mem1 and of the retransmission queue (run record
# R17). A placement blockage of 3.8 um in front of each pin edge keeps
# cells off that strip, so that the escapes find tracks; the final stage
# fills it with filler and decap cells like any row. The strip starts
# pin_band_gap past the halo, so that the end caps that the taps put at
# the rows' ends stay outside it.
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
    # R0 has the pins on the west edge, MY on the east edge.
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
