# ----------------------------------------------------------------------------
# scan_shift.tcl
# Netlist of the placed design for the checks
# ----------------------------------------------------------------------------

read_db $::env(PLACED_DB)

# Taps, fill and decaps have no function and no simulation model.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
