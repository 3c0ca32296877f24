# ----------------------------------------------------------------------------
# enfield_dls_low_power_fast.limits.toml
# Sign-off limits of the low-power compact macro at 1105.92 MHz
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

# SRAM loads at full activity, scaled to 1105.92 MHz
[power.macro_mw]
fakeram_256x128 = 2.25
fakeram_256x64  = 1.35
fakeram7_256x32 = 0.90
fakeram7_64x28  = 0.34

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.90422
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

# Outline of release 1.5 (162.00 x 108.00 um), kept so that the grade
# drops into the same compact row
[[goal]]
figure = "die_area_um2"
min    = 17495.9
max    = 17496.1

# Power on the workload at TT: the low-power macro's 18.0 mW scaled to
# 1105.92 MHz (20.25 mW), rounded down
[[goal]]
figure = "power_mw"
max    = 20.0
