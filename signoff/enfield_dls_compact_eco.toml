# ----------------------------------------------------------------------------
# enfield_dls_compact_eco.toml
# Sign-off configuration of release 1.4, the metal-only ALERT change
# ----------------------------------------------------------------------------
# Release 1.4 is release 1.3 with the ALERT register, made on release 1.3's
# routed layout in metal alone: the base layers, every cell and its place,
# the clock tree and every wire and via from V5 up are release 1.3's. It
# includes release 1.3's locked limits. Its design is release 1.1's patched
# RTL with release 1.4's patch, and its reference netlist is that RTL
# synthesized again.

include = "signoff/enfield_dls_compact.limits.toml"
name    = "enfield_dls_compact_eco"
design  = "compact_eco/design.json"

[files]
synth = "build/compact_eco/synth/enfield_dls.v"
def   = "build/compact_eco/final/enfield_dls.def"
gds   = "build/compact_eco/final/enfield_dls.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views of release 1.4
# ----------------------------------------------------------------------------

# make compact-eco-views-commit copies them from the build into views_1.4/
[[rebuilt]]
committed = "views_1.4/*.lef"
built     = "build/compact_eco/views/*.lef"

[[rebuilt]]
committed = "views_1.4/*.lib"
built     = "build/compact_eco/views/*.lib"

[[rebuilt]]
committed = "views_1.4/enfield_dls_*.sdc"
built     = "build/compact_eco/views/enfield_dls_*.sdc"

[[rebuilt]]
committed = "views_1.4/pin_order.csv"
built     = "build/compact_eco/views/pin_order.csv"

[[rebuilt]]
committed = "views_1.4/spare_cells.csv"
built     = "build/compact_eco/views/spare_cells.csv"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/enfield_dls_func.sdc"]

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
# Frozen layout of release 1.3
# ----------------------------------------------------------------------------

# The chip's base-layer masks and its masks from V5 up are made from
# release 1.3, so the change takes spare cells that are already placed and
# is wired on M1 to M5 and V1 to V4 alone.
[frozen]
start  = "build/compact/final/enfield_dls.def"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: spare cells take the new logic, and only M1 to M5 and V1 to V4 are drawn again, so every cell, the clock tree and the masks from V5 up are release 1.3's"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The stage's plan changes 29 nets: 14 new, 9 tapped and 7 that lose a
# pin, one of them also tapped (build/compact_eco/patch/plan.rpt)
[[goal]]
figure = "nets_rerouted"
max    = 29
