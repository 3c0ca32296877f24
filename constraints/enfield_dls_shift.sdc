# ----------------------------------------------------------------------------
# enfield_dls_shift.sdc
# Scan shift mode constraints of enfield_dls
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF. Read from the repository root.

set core_period 10000.0
set ring_period 10000.0

source constraints/enfield_dls_clocks.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# The tester holds scan_en and test_mode high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port takes 30% of the 10 ns shift period, counted from the mean clock
# arrival at the registers of its clock. Chain 7 is the ring_clk chain.

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set ring_io [at_mean_arrival ring_clk]
set core_delay [expr {0.30 * $core_period}]
set ring_delay [expr {0.30 * $ring_period}]

# Core clock ports
set core_in  [get_ports {ingest_tdata[*] ingest_tvalid ingest_tlast grant_tready strobe_in
                         scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                         scan_en test_mode}]
set core_out [get_ports {ingest_tready grant_tdata[*] grant_tvalid grant_tlast strobe_out
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_io -max $core_delay $core_in
set_input_delay  {*}$core_io -min 0.0         $core_in
set_output_delay {*}$core_io -max $core_delay $core_out
set_output_delay {*}$core_io -min 0.0         $core_out

# Ring clock ports
set ring_in  [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay  {*}$ring_io -max $ring_delay $ring_in
set_input_delay  {*}$ring_io -min 0.0         $ring_in
set_output_delay {*}$ring_io -max $ring_delay $ring_out
set_output_delay {*}$ring_io -min 0.0         $ring_out

# Asynchronous resets. The delay only anchors the port; the reset paths are
# bounded in enfield_dls_async.sdc.
set_input_delay {*}$core_io $core_delay [get_ports core_rst_n]
set_input_delay {*}$ring_io $ring_delay [get_ports ring_rst_n]

source constraints/enfield_dls_async.sdc
