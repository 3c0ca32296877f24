# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn script for enfield_dls at the slow corner
# ----------------------------------------------------------------------------
# gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR THREADS [NAME=VALUE ...]
# Run from the repository root. Trailing words are top parameters (LANES=6).

lassign $argv file_list sdc_file out_dir threads
set parameters [lrange $argv 4 end]
set top enfield_dls

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# SS corner, LVT and RVT. SLVT is left out here, so synthesis places none and
# the 28% cap is spent only by timing repair after placement, where the flow
# counts it. The SRAMs come last because the first file sets the time unit.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R} {
    set flavour [dict get {L LVT R RVT} $vt]
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

set tech_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $tech_dir/asap7_tech_1x_201209.lef
read_lef $tech_dir/asap7sc7p5t_28_L_1x_220121a.lef $tech_dir/asap7sc7p5t_28_R_1x_220121a.lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops come in after the
# floorplan, and the tiny xp and x1p cells crowd the pins.
set_dont_use {*DFFHQx4* *DFFLQx4* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

proc read_file_list {path} {
    set files {}
    set folder [file dirname $path]
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set line [string trim [regsub {//.*$|#.*$} $line {}]]
        if {$line eq ""} continue
        if {![file exists $line] && [file exists [file join $folder $line]]} {
            set line [file join $folder $line]
        }
        lappend files $line
    }
    close $handle
    return $files
}

set read_words [list -top $top]
foreach parameter $parameters { lappend read_words -parameter $parameter }
read_rtl {*}$read_words {*}[read_file_list $file_list]

# Register names stay as written, so that the scan swap, the crossings check
# and equivalence find every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders, and each cell keeps the path of
# its module, so that cells can be counted by unit.
set_keep_hierarchy -all -across

# Ports are buffered by the layout flow.
set_port_buffer -none
set_layout_estimate -port_buffer BUFx4_ASAP7_75t_R

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

file mkdir $out_dir/reports
report_results                > $out_dir/reports/results.rpt
report_cell_usage             > $out_dir/reports/cell_usage.rpt
report_checks -path_count 20  > $out_dir/reports/checks.rpt
report_wns                    > $out_dir/reports/wns.rpt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
