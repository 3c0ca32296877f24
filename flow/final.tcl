# ----------------------------------------------------------------------------
# final.tcl
# Fill, supply connections, final database and reports
# ----------------------------------------------------------------------------

set start_stage 5_route
set corners     {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set final_dir $flow_dir/final
file mkdir $final_dir $flow_dir/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap and filler cells close every row; the taps stay where the
# floorplan put them. Decap cells carry M1 of their own, so the router's
# checker runs again once they are in.
# Placement blockages (the compact derivative's pin strips) keep cells off
# during placement only; they go here, so that fill closes every row and
# each n-well reaches a tap.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect
set violations [check_routed_drc $flow_dir/reports/final_drc.rpt]
if {$violations > 0} {
    error "final: $violations router violations after fill"
}

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD -error_file $flow_dir/reports/final_grid_vdd.rpt
check_power_grid -net VSS -error_file $flow_dir/reports/final_grid_vss.rpt

# The supply pins must be the M9 straps alone, and every SRAM supply pin
# must be wired to the grid.
set block [ord::get_db_block]
foreach supply {VDD VSS} {
    set layers {}
    foreach bpin [[$block findBTerm $supply] getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    if {[lsort -unique $layers] ne "M9"} {
        error "final: $supply pins on [lsort -unique $layers], not on M9 alone"
    }
    puts "final: $supply has [llength $layers] pin straps on M9"
}
proc stacks_on {net box} {
    set count 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            set bottom [[$via getBottomLayer] getName]
            if {$bottom ne "M4"} continue
            if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
                && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
                incr count
            }
        }
    }
    return $count
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach supply {VDD VSS} {
        set net [[$inst findITerm $supply] getNet]
        if {$net eq "NULL" || [$net getName] ne $supply} {
            error "final: [$inst getName]/$supply is not on the $supply net"
        }
        set stacks [stacks_on $net [$inst getBBox]]
        if {$stacks == 0} {
            error "final: no stack reaches the $supply pins of [$inst getName]"
        }
        puts "final: [$inst getName] $supply takes $stacks stacks"
    }
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db      $final_dir/enfield_dls.odb
write_def     $final_dir/enfield_dls.def
write_verilog $final_dir/enfield_dls.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/enfield_dls.spef
read_spef  $final_dir/enfield_dls.spef

set report_stage final
source flow/timing.tcl
report_design_area

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# An estimate at the slow corner, with every input toggling in one cycle of
# ten and the SRAM loads of the targets in place of their Liberty power.
# The supply is fed along the M9 straps, as the parent does.
set_power_activity -input -activity 0.1
foreach {master power_mw} {fakeram_256x128 2.0 fakeram_256x64 1.2 fakeram7_256x32 0.8 fakeram7_64x28 0.3} {
    foreach inst [get_cells -hier -filter "ref_name == $master"] {
        set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$power_mw * 1e-3}]
    }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
with_output_to_variable drop_vdd { analyze_power_grid -net VDD -corner slow -source_type STRAPS }
with_output_to_variable drop_vss { analyze_power_grid -net VSS -corner slow -source_type STRAPS }
set handle [open $flow_dir/reports/final_ir.rpt w]
puts $handle $drop_vdd
puts $handle $drop_vss
close $handle
