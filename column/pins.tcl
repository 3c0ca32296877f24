# ----------------------------------------------------------------------------
# pins.tcl
# Pin plan of the column macro (release 1.7)
# ----------------------------------------------------------------------------
# Sourced by flow/pins.tcl in place of its own edges, with bus, snap and
# place_row from there and the SRAM positions from column/macros.tcl.

# ----------------------------------------------------------------------------
# West: report ingest, clocks and resets
# ----------------------------------------------------------------------------

# core_clk takes the middle of the edge, with the ingest data split around
# it over the ingest logic.
set west [concat [bus ingest_tdata 0 63] ingest_tvalid ingest_tlast core_rst_n core_clk \
                 ring_clk ring_rst_n ingest_tready [bus ingest_tdata 64 127]]
set clock_index [lsearch $west core_clk]
set west_start [snap [expr {$die_height / 2.0 - $clock_index * $pin_pitch}] $m4_offset]
place_row west $west $west_start

# ----------------------------------------------------------------------------
# East: grant stream between the scan inputs and outputs
# ----------------------------------------------------------------------------

# The band ends 5 um below the CQI pair's halo, the only SRAM that meets
# the east edge.
set east [concat scan_en test_mode [bus scan_in 0 7] grant_tready grant_tvalid grant_tlast \
                 [bus grant_tdata 0 63] [bus scan_out 0 7]]
set east_top   [expr {$cqi_y - $halo - 5.0}]
set east_start [snap [expr {$east_top - ([llength $east] - 1) * $pin_pitch}] $m4_offset]
place_row east $east $east_start

# ----------------------------------------------------------------------------
# North and south: slot strobe and register ring
# ----------------------------------------------------------------------------

# Both edges use the same offsets, so that one copy's outputs meet the
# inputs of the copy below. The band lies midway between the core's west
# edge and the south row's halo, far west of the CQI pair.
set north [concat strobe_in  ring_in_valid  [bus ring_in_data 0 7]]
set south [concat strobe_out ring_out_valid [bus ring_out_data 0 7]]
set ring_center [expr {($core_x0 + $row_x - $halo) / 2.0}]
set ring_start  [snap [expr {$ring_center - ([llength $north] - 1) * $pin_pitch / 2.0}] $m5_offset]
place_row north $north $ring_start
place_row south $south $ring_start
