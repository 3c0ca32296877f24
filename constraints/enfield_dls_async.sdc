# ----------------------------------------------------------------------------
# enfield_dls_async.sdc
# Clock crossing and asynchronous reset bounds
# ----------------------------------------------------------------------------
# Sourced last by each mode file, after core_period is set.

# ----------------------------------------------------------------------------
# ring_clk <-> core_clk handshake
# ----------------------------------------------------------------------------

# The ring node and the register block exchange a four-phase request and
# acknowledge through two-flop synchronizers, and the request data and the
# response data are held stable while the request is up. Paths between the
# clocks are bounded to one core_clk period, so that the held word settles
# before the second synchronizer stage sees the request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The same crossings have no common edge, so a hold check between the clocks
# is meaningless.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# core_rst_n and ring_rst_n are asserted with no relation to either clock and
# reach only the reset synchronizers and, through their asynchronous clear,
# the gated stream handshakes. Their paths are bounded to one core_clk period
# instead of a port budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# A reset edge has no clock to hold against.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
