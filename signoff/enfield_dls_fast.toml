# ----------------------------------------------------------------------------
# enfield_dls_fast.toml
# Sign-off configuration of release 1.2, the 1105.92 MHz speed grade
# ----------------------------------------------------------------------------
# The grade implements release 1.1's function again, from synthesis to GDS,
# at a core_clk period of 904.22 ps. Its design is release 1.1's patched RTL
# and twelve bench runs; its layout is build/fast.

include = "signoff/enfield_dls_fast.limits.toml"
name    = "enfield_dls_fast"
design  = "fast/design.json"

[files]
synth = "build/fast/synth/enfield_dls.v"
def   = "build/fast/final/enfield_dls.def"
gds   = "build/fast/final/enfield_dls.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views of release 1.2
# ----------------------------------------------------------------------------

# make fast-views-commit copies them from the build into views_1.2/
[[rebuilt]]
committed = "views_1.2/*.lef"
built     = "build/fast/views/*.lef"

[[rebuilt]]
committed = "views_1.2/*.lib"
built     = "build/fast/views/*.lib"

[[rebuilt]]
committed = "views_1.2/enfield_dls_*.sdc"
built     = "build/fast/views/enfield_dls_*.sdc"

[[rebuilt]]
committed = "views_1.2/pin_order.csv"
built     = "build/fast/views/pin_order.csv"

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
# Drop-in for release 1.1
# ----------------------------------------------------------------------------

# The grade takes release 1.1's place in the chip's row of four, so its
# ports, pin shapes (the M9 supply straps are the supply pins), pin order
# and outline are release 1.1's routed layout's. The wiring under the
# straps is the grade's own: its SRAM mesh adds V8 cuts under M9 straps,
# so the M9 layer as a whole is not held.
[frozen]
start  = "build/eco/final/enfield_dls.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in for release 1.1 in the same row of four abutted copies: the same ports, pin and supply strap shapes, pin order and outline"
