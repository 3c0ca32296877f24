# ----------------------------------------------------------------------------
# metal_eco_final.tcl
# Final database, checks and reports of a metal-only patch
# ----------------------------------------------------------------------------

# Release 1.3's database with the change applied: the patch's connections,
# then the wiring of every changed net as the spliced DEF has it. Every
# other net, cell and shape is release 1.3's own.
set start_stage final/enfield_dls
set corners     {slow fast}
source flow/setup.tcl
set eco_dir   $::env(ECO_DIR)
set final_dir $eco_dir/final
file mkdir $final_dir $eco_dir/reports
source $eco_dir/patch/netlist.tcl
source $eco_dir/patch/wires.tcl
set ::clock_tree_built 1
source flow/constraints.tcl

# ----------------------------------------------------------------------------
# Wiring checks
# ----------------------------------------------------------------------------

set faults [wiring_faults]
if {$faults > 0} {
    error "metal_eco: $faults wiring faults in the spliced layout"
}
set violations [check_routed_drc $eco_dir/reports/final_drc.rpt]
puts "metal_eco: $violations router violations in the spliced layout"
if {$violations > 0} {
    error "metal_eco: $violations router violations, see $eco_dir/reports/final_drc.rpt"
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db      $final_dir/enfield_dls.odb
write_def     $final_dir/enfield_dls.def
write_verilog $final_dir/enfield_dls.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/enfield_dls.spef
read_spef  $final_dir/enfield_dls.spef
set flow_dir $eco_dir
set report_stage final
source flow/timing.tcl
report_design_area

# Paths through the taken spare cells
set spare_pins {}
foreach net [[ord::get_db_block] getNets] {
    if {![string match eco_alert_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend spare_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set handle [open $eco_dir/reports/final_spare_paths.rpt w]
foreach side {max min} {
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay $side -corner $corner -through $spare_pins \
                       -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
        puts $handle "[expr {$side eq {max} ? {setup} : {hold}}] through the taken spare cells, $corner: [llength $paths] endpoints"
        foreach path $paths {
            puts $handle [format "  %8.1f  %s -> %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $handle
report_checks -path_delay max -corner slow -through $spare_pins -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $eco_dir/reports/final_spare_setup.rpt
report_checks -path_delay min -corner fast -through $spare_pins -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $eco_dir/reports/final_spare_hold.rpt

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# As release 1.3's final stage: slow corner, inputs toggling one cycle in
# ten, the SRAM loads of the targets, fed along the M9 straps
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
set handle [open $eco_dir/reports/final_ir.rpt w]
puts $handle $drop_vdd
puts $handle $drop_vss
close $handle
