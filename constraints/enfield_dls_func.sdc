# ----------------------------------------------------------------------------
# enfield_dls_func.sdc
# Functional mode constraints of enfield_dls
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF. Read from the repository root.

# The 1105.92 MHz speed grade sets grade_core_period in its own file and
# sources this one; releases 1.0 and 1.1 take 1017.25 ps.
if {[info exists grade_core_period]} {
    set core_period $grade_core_period
} else {
    set core_period 1017.25
}
set ring_period 20000.0

source constraints/enfield_dls_clocks.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Scan is held off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every budget counts from the mean clock arrival at the registers.

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set ring_io [at_mean_arrival ring_clk]

# Report ingest, north edge
set ingest_in  [get_ports {ingest_tdata[*] ingest_tvalid ingest_tlast}]
set ingest_out [get_ports ingest_tready]
set_input_delay  {*}$core_io -max 460.0 $ingest_in
set_input_delay  {*}$core_io -min   0.0 $ingest_in
set_output_delay {*}$core_io -max 460.0 $ingest_out
set_output_delay {*}$core_io -min   0.0 $ingest_out

# Grant stream, south edge
set grant_in  [get_ports grant_tready]
set grant_out [get_ports {grant_tdata[*] grant_tvalid grant_tlast}]
set_input_delay  {*}$core_io -max 510.0 $grant_in
set_input_delay  {*}$core_io -min   0.0 $grant_in
set_output_delay {*}$core_io -max 510.0 $grant_out
set_output_delay {*}$core_io -min   0.0 $grant_out

# Slot strobe, west in and east out
set_input_delay  {*}$core_io -max 360.0 [get_ports strobe_in]
set_input_delay  {*}$core_io -min   0.0 [get_ports strobe_in]
set_output_delay {*}$core_io -max 360.0 [get_ports strobe_out]
set_output_delay {*}$core_io -min   0.0 [get_ports strobe_out]

# Register ring, west in and east out
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_io -max 8000.0 $ring_in
set_input_delay  {*}$ring_io -min    0.0 $ring_in
set_output_delay {*}$ring_io -max 8000.0 $ring_out
set_output_delay {*}$ring_io -min    0.0 $ring_out

# Test ports at 30% of the period of their chain's clock. Chain 7 is the
# ring_clk chain.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_delay [expr {0.30 * $core_period}]
set ring_scan_delay [expr {0.30 * $ring_period}]
set_input_delay  {*}$core_io -max $core_scan_delay $core_scan_in
set_input_delay  {*}$core_io -min 0.0              $core_scan_in
set_output_delay {*}$core_io -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_io -min 0.0              $core_scan_out
set_input_delay  {*}$ring_io -max $ring_scan_delay [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_io -min 0.0              [get_ports {scan_in[7]}]
set_output_delay {*}$ring_io -max $ring_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ring_io -min 0.0              [get_ports {scan_out[7]}]

# Asynchronous resets. The delay only anchors the port; the reset paths are
# bounded in enfield_dls_async.sdc.
set_input_delay {*}$core_io 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_io 0.0 [get_ports ring_rst_n]

source constraints/enfield_dls_async.sdc
