# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, SRAM placement, taps, pins, grid and scan swap
# ----------------------------------------------------------------------------
# Run from the repository root. Reads the netlist and the outline written by
# outline.py, and writes 1_floorplan.odb and .def to the build folder.

source flow/setup.tcl

read_verilog $flow_dir/synth/$top.v
link_design $top
read_sdc $func_sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A committed outline wins over the one computed from this netlist.
# OUTLINE_FILE names a level's own committed outline (the compact
# derivative's); it is unset for releases 1.0 to 1.2.
set outline flow/outline.tcl
if {[info exists ::env(OUTLINE_FILE)] && $::env(OUTLINE_FILE) ne ""} {
    set outline $::env(OUTLINE_FILE)
    if {![file exists $outline]} {
        error "floorplan: no outline file $outline"
    }
} elseif {![file exists $outline]} {
    set outline $flow_dir/outline.tcl
}
source $outline
puts "floorplan: outline from $outline, die $die_width x $die_height um"

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# SRAM placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Instances of one master, sorted by name, so that mem0 comes first.
proc srams_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "floorplan: no instance of $master_name"
    }
    return [lsort -dictionary $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# MACRO_PLACEMENT names a level's own SRAM placement (the compact
# derivative's), which sets channel, halo and band_y as below; it is unset
# for releases 1.0 to 1.2, which place the SRAMs here.
set macro_placement [expr {[info exists ::env(MACRO_PLACEMENT)] ? $::env(MACRO_PLACEMENT) : ""}]
if {$macro_placement ne ""} {
    puts "floorplan: SRAMs placed by $macro_placement"
    source $macro_placement
} else {

# The pins of every fakeram lie on its west edge in R0. Each pair faces a
# shared channel: the western macro is mirrored (MY) and the eastern one is
# not. The channel is wider than the 14 um that the read muxes need, and
# keeps rows of over 14 um beside the halos so that every row gets a tap.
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

# The SRAM band is centred on the core. Its lower edge sits on a multiple of
# 2.16 um, where rows (0.27 um) and the M4 pin tracks (0.048 um) meet.
set band_y [expr {2.16 * round(($core_y0 + ($core_height - $cqi_height) / 2.0) / 2.16)}]

# CQI pair, west side
place_macro -macro_name $cqi_west -orientation MY \
    -location [list $core_x0 $band_y]
place_macro -macro_name $cqi_east -orientation R0 \
    -location [list [expr {$core_x0 + $cqi_width + $channel}] $band_y]

# Throughput pair over the buffer-status pair, east side. The eastern column
# lies on the core edge and the western column faces it across the channel.
# A gap of 2.16 um parts the two pairs, because the lowest read pin of a
# throughput macro lies 0.048 um above its edge, and a wire into it would
# crowd the buffer-status macro's obstruction if the two touched.
set east_column [expr {$core_x1 - $thr_width}]
set west_edge   [expr {$east_column - $channel}]
set thr_y       [expr {$band_y + $bsr_height + 2.16}]
place_macro -macro_name $thr_west -orientation MY \
    -location [list [expr {$west_edge - $thr_width}] $thr_y]
place_macro -macro_name $thr_east -orientation R0 \
    -location [list $east_column $thr_y]
place_macro -macro_name $bsr_west -orientation MY \
    -location [list [expr {$west_edge - $bsr_width}] $band_y]

# The narrow eastern buffer-status macro goes to the core edge, so that no
# row under 14 um is left between it and the edge. Its pins still face the
# channel, which is wider at this height.
place_macro -macro_name $bsr_east -orientation R0 \
    -location [list [expr {$core_x1 - $bsr_width}] $band_y]

# Retransmission queue, south of the lane tiles in the middle, beside the
# sequencer
set rtx_x [expr {$core_x0 + ($core_width - $rtx_width) / 2.0}]
set rtx_y [expr {2.16 * round(($core_y0 + 0.18 * $core_height) / 2.16)}]
place_macro -macro_name $rtx -orientation R0 -location [list $rtx_x $rtx_y]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------

# Rows are cut a halo away from each SRAM, which keeps cells off its pin
# edge and leaves the M4 pins reachable.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/pins.tcl

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
write_db  $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
