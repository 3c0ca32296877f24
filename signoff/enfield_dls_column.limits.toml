# ----------------------------------------------------------------------------
# enfield_dls_column.limits.toml
# Sign-off limits of the column macro: the low-power macro in a 2:3
# outline for a column of four copies
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
# The macro's share of the 2.5% from the bumps; the chip grid takes the rest
ir_drop_pct = 1.25

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM loads at full activity
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64  = 1.2
fakeram7_256x32 = 0.8
fakeram7_64x28  = 0.3

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Report ingest, west edge
[[timing.port]]
name      = ["ingest_*"]
modes     = ["func"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]

# Grant stream, east edge
[[timing.port]]
name      = ["grant_*"]
modes     = ["func"]
input_ns  = [0.0, 0.510]
output_ns = [0.0, 0.510]

# Slot strobe chain, north and south edges
[[timing.port]]
name      = ["strobe_in", "strobe_out"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

# Register ring, north and south edges
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan ports outside shift
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Every port in scan shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Slot strobe to last grant, 256 UEs, no back-pressure
[[goal]]
figure = "bench_decision_cycles"
max    = 4000

# Outline: the column's slot for one copy, 108.00 x 162.00 um, the
# low-power macro's area turned on end
[[goal]]
figure = "die_width_um"
min    = 107.99
max    = 108.01

[[goal]]
figure = "die_height_um"
min    = 161.99
max    = 162.01

[[goal]]
figure = "die_area_um2"
min    = 17495.9
max    = 17496.1

# Power on the workload at TT: the low-power macro's budget for a copy
[[goal]]
figure = "power_mw"
max    = 18.0
