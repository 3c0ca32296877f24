# ----------------------------------------------------------------------------
# enfield_dls_low_power_fast.toml
# Sign-off configuration of release 1.6, release 1.5 at 1105.92 MHz
# ----------------------------------------------------------------------------
# Release 1.6 implements release 1.5's function again, from synthesis to
# GDS, at a core_clk period of 904.22 ps, in release 1.5's outline, pins and
# floorplan. Its design is release 1.5's patched RTL with release 1.4's
# bench and cases; its layout is build/low_power_fast.

include = "signoff/enfield_dls_low_power_fast.limits.toml"
name    = "enfield_dls_low_power_fast"
design  = "low_power_fast/design.json"

[files]
synth = "build/low_power_fast/synth/enfield_dls.v"
def   = "build/low_power_fast/final/enfield_dls.def"
gds   = "build/low_power_fast/final/enfield_dls.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views of release 1.6
# ----------------------------------------------------------------------------

# make low-power-fast-views-commit copies them from the build into views_1.6/
[[rebuilt]]
committed = "views_1.6/*.lef"
built     = "build/low_power_fast/views/*.lef"

[[rebuilt]]
committed = "views_1.6/*.lib"
built     = "build/low_power_fast/views/*.lib"

[[rebuilt]]
committed = "views_1.6/enfield_dls_*.sdc"
built     = "build/low_power_fast/views/enfield_dls_*.sdc"

[[rebuilt]]
committed = "views_1.6/pin_order.csv"
built     = "build/low_power_fast/views/pin_order.csv"

[[rebuilt]]
committed = "views_1.6/spare_cells.csv"
built     = "build/low_power_fast/views/spare_cells.csv"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/enfield_dls_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/enfield_dls_shift.sdc"]

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# The kit's models OR a write into the old word, and fakeram7_64x28 has none
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The served count S is 19 bits, and the sum reaches 2^32 only for S of at
# least 2^24 at any k, so the saturating arm is unreachable. The model
# tests it with S of 2^24 and more.
[[coverage.exclude]]
module = "dls_thr_update"
text   = ["32'hFFFF_FFFF"]
reason = "the update's sum stays below 2^32 for every served count that the 19-bit S can hold (specification, section 2.9)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "case=workload"
mode     = "func"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Ring access handshake, four-phase
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_ack", "u_ring_node.ring_req"]
reason = "request and acknowledge of the four-phase ring access, each taken into the other clock by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ring_addr", "u_ring_node.ring_wdata", "u_ring_node.ring_write"]
to     = ["u_regs.access_addr", "u_regs.access_wdata", "u_regs.access_write"]
reason = "held stable while the request is high; the core side loads them only after its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
to     = ["u_ring_node.hold_data"]
reason = "held while the acknowledge is high; the ring side loads it only after its synchronized acknowledge has risen"

# Resets
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset pins drive the resets directly through the test-mode select, and the tester holds them inactive while shifting"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each asserting its domain's reset synchronizer directly and released on that domain's clock"

[[crossing]]
scheme = "reset"
from   = ["u_core_rst.plain_stage[1]"]
reason = "the core domain's reset, taken into the ring node by a two-flop synchronizer so that a pending access is aborted"

# ----------------------------------------------------------------------------
# Drop-in for release 1.5
# ----------------------------------------------------------------------------

# The grade takes release 1.5's place in the compact row of four, so its
# ports, pin shapes (the M9 supply straps are the supply pins), pin order
# and outline are release 1.5's routed layout's. The wiring below them is
# the grade's own.
[frozen]
start  = "build/low_power/final/enfield_dls.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in for release 1.5 in the same compact row of four abutted copies: the same ports, pin and supply strap shapes, pin order and outline"
