# ----------------------------------------------------------------------------
# enfield_dls_low_power.limits.toml
# Sign-off limits of the low-power compact macro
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

# Report ingest, north edge
[[timing.port]]
name      = ["ingest_*"]
modes     = ["func"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]

# Grant stream, south edge
[[timing.port]]
name      = ["grant_*"]
modes     = ["func"]
input_ns  = [0.0, 0.510]
output_ns = [0.0, 0.510]

# Slot strobe chain, west and east edges
[[timing.port]]
name      = ["strobe_in", "strobe_out"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

# Register ring, west and east edges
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

# Outline: 3:2, at most 80% of the 22,143.375 um2 of releases 1.0 to 1.2
[[goal]]
figure = "die_area_um2"
max    = 17714.7

# Power on the workload at TT: half of the compact macro's 36.3 mW
[[goal]]
figure = "power_mw"
max    = 18.0
