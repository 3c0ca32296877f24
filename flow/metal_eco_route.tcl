# ----------------------------------------------------------------------------
# metal_eco_route.tcl
# Wiring of a metal-only patch around held nets
# ----------------------------------------------------------------------------
# A scratch session on the cut DEF with the patch's connections. Only the
# patch's nets are routed: the new nets, and the tapped nets with their own
# wiring kept. Every other net is made special with its shapes, so that
# the router treats them as fixed and leaves them where they are.

set platform  $::env(FLOW_HOME)/platforms/asap7
set eco_dir   $::env(ECO_DIR)
set patch_dir $eco_dir/patch
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_lef $platform/lef/$master.lef
}
read_def $patch_dir/cut.def
source $patch_dir/netlist.tcl
source $patch_dir/route_nets.tcl
set block [ord::get_db_block]

# The database keeps the DEF's escapes in names
set route_names {}
foreach name $eco_route_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal_eco: no net $name to route" }
    lappend route_names [$net getName]
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

proc via_origin {via shape} {
    set box [$via getBBox]
    return [list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
}

set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held  0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $route_names} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [via_origin $via $shape] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal_eco: $held nets held, [llength $route_names] nets to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

if {[llength [info procs metal_eco_keep_layers]]} {
    metal_eco_keep_layers $route_names M2-M5
}

# New wire on M2 to M5 alone, since V5 and every layer above are held
# masks. The top layer stays at M7, because the router would route a net
# with wire above its top layer anew; splice refuses any new shape there.
set_routing_layers -signal M2-M5
global_route -allow_congestion -verbose
detailed_route \
    -output_drc           $patch_dir/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    {*}[expr {[info exists metal_eco_route_options] ? $metal_eco_route_options : ""}] \
    -verbose              1

write_def $patch_dir/routed.def
