# ----------------------------------------------------------------------------
# enfield_dls.toml
# Sign-off configuration of the Enfield-DLS macro
# ----------------------------------------------------------------------------

include = "signoff/enfield_dls.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/enfield_dls.v"
def   = "build/flow/final/enfield_dls.def"
gds   = "build/flow/final/enfield_dls.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------

# make views-commit copies them from the build
[[rebuilt]]
committed = "views/*.lef"
built     = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/flow/views/*.lib"

[[rebuilt]]
committed = "views/enfield_dls_*.sdc"
built     = "build/flow/views/enfield_dls_*.sdc"

[[rebuilt]]
committed = "views/pin_order.csv"
built     = "build/flow/views/pin_order.csv"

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
