# ----------------------------------------------------------------------------
# setup.tcl
# Technology, cell views and parasitics for every stage
# ----------------------------------------------------------------------------
# Sourced from the repository root by each stage script. A stage that goes
# on from the saved database of an earlier one names it in start_stage.

set platform     $::env(FLOW_HOME)/platforms/asap7
set flow_dir     [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set top          enfield_dls
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28}

set_thread_count $threads

# Functional constraints: the speed grade names its own file in FUNC_SDC,
# and releases 1.0 and 1.1 read the file below.
set func_sdc constraints/enfield_dls_func.sdc
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
    set func_sdc $::env(FUNC_SDC)
}

# Options and commands that only the layout tool in use offers come from
# the tool layer, which names its hook file in PNR_HOOKS.
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

if {[info exists start_stage]} {
    read_db $flow_dir/$start_stage.odb
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# A stage times the slow corner alone unless it names its corners (slow,
# typical, fast) before sourcing this file. The SRAMs have one typical view,
# which every corner reads.
if {![info exists corners]} { set corners slow }
set corner_pvt {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

# SLVT is read so that a repaired netlist can be timed; the stages bar it
# from use unless SLVT_REPAIR is 1.
foreach corner $corners {
    set pvt [dict get $corner_pvt $corner]
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $pvt]
        }
    }
    foreach master $sram_masters {
        read_liberty {*}$corner_option $platform/lib/NLDM/$master.lib
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values, so that grid analysis runs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

# ----------------------------------------------------------------------------
# Cell use
# ----------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, and the xp and x1p cells crowd
# the pins. Scan flops enter only through the scan swap.
set dont_use {*DFFHQx4* *DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF*}
if {![info exists ::env(SLVT_REPAIR)] || !$::env(SLVT_REPAIR)} {
    lappend dont_use *_ASAP7_75t_SL
}
set_dont_use [get_lib_cells $dont_use]

