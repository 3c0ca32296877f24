# ----------------------------------------------------------------------------
# enfield_dls_column.toml
# Sign-off configuration of release 1.7, the column macro
# ----------------------------------------------------------------------------
# Release 1.7 implements release 1.5's function again, from synthesis to
# GDS, in a 108.00 x 162.00 um outline for a column of four copies. Its
# design is release 1.5's patched RTL with release 1.6's bench; its layout
# is build/column.

include = "signoff/enfield_dls_column.limits.toml"
name    = "enfield_dls_column"
design  = "column/design.json"

[files]
synth = "build/column/synth/enfield_dls.v"
def   = "build/column/final/enfield_dls.def"
gds   = "build/column/final/enfield_dls.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views of release 1.7
# ----------------------------------------------------------------------------

# make column-views-commit copies them from the build into views_1.7/
[[rebuilt]]
committed = "views_1.7/*.lef"
built     = "build/column/views/*.lef"

[[rebuilt]]
committed = "views_1.7/*.lib"
built     = "build/column/views/*.lib"

[[rebuilt]]
committed = "views_1.7/enfield_dls_*.sdc"
built     = "build/column/views/enfield_dls_*.sdc"

[[rebuilt]]
committed = "views_1.7/pin_order.csv"
built     = "build/column/views/pin_order.csv"

[[rebuilt]]
committed = "views_1.7/spare_cells.csv"
built     = "build/column/views/spare_cells.csv"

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

# The chip feeds the column from its Pad straps, four of each net a copy
# at a pitch of 40.5 um, joined through V9 to every M9 strap of the net.
# The drop is judged with the supply at those crossings alone, so that it
# includes the drop along the M9 straps between them. Written by
# scripts/pad_feeds.py from the level's floorplan; make column-feeds
# compares them with the routed DEF.
sources.VDD = [
    ["M9", 3.037, 10.125],
    ["M9", 3.037, 50.625],
    ["M9", 3.037, 91.125],
    ["M9", 3.037, 131.625],
    ["M9", 7.087, 10.125],
    ["M9", 7.087, 50.625],
    ["M9", 7.087, 91.125],
    ["M9", 7.087, 131.625],
    ["M9", 11.137, 10.125],
    ["M9", 11.137, 50.625],
    ["M9", 11.137, 91.125],
    ["M9", 11.137, 131.625],
    ["M9", 15.187, 10.125],
    ["M9", 15.187, 50.625],
    ["M9", 15.187, 91.125],
    ["M9", 15.187, 131.625],
    ["M9", 19.237, 10.125],
    ["M9", 19.237, 50.625],
    ["M9", 19.237, 91.125],
    ["M9", 19.237, 131.625],
    ["M9", 23.287, 10.125],
    ["M9", 23.287, 50.625],
    ["M9", 23.287, 91.125],
    ["M9", 23.287, 131.625],
    ["M9", 27.337, 10.125],
    ["M9", 27.337, 50.625],
    ["M9", 27.337, 91.125],
    ["M9", 27.337, 131.625],
    ["M9", 31.387, 10.125],
    ["M9", 31.387, 50.625],
    ["M9", 31.387, 91.125],
    ["M9", 31.387, 131.625],
    ["M9", 35.437, 10.125],
    ["M9", 35.437, 50.625],
    ["M9", 35.437, 91.125],
    ["M9", 35.437, 131.625],
    ["M9", 39.487, 10.125],
    ["M9", 39.487, 50.625],
    ["M9", 39.487, 91.125],
    ["M9", 39.487, 131.625],
    ["M9", 43.537, 10.125],
    ["M9", 43.537, 50.625],
    ["M9", 43.537, 91.125],
    ["M9", 43.537, 131.625],
    ["M9", 47.587, 10.125],
    ["M9", 47.587, 50.625],
    ["M9", 47.587, 91.125],
    ["M9", 47.587, 131.625],
    ["M9", 51.637, 10.125],
    ["M9", 51.637, 50.625],
    ["M9", 51.637, 91.125],
    ["M9", 51.637, 131.625],
    ["M9", 55.687, 10.125],
    ["M9", 55.687, 50.625],
    ["M9", 55.687, 91.125],
    ["M9", 55.687, 131.625],
    ["M9", 59.737, 10.125],
    ["M9", 59.737, 50.625],
    ["M9", 59.737, 91.125],
    ["M9", 59.737, 131.625],
    ["M9", 63.787, 10.125],
    ["M9", 63.787, 50.625],
    ["M9", 63.787, 91.125],
    ["M9", 63.787, 131.625],
    ["M9", 67.837, 10.125],
    ["M9", 67.837, 50.625],
    ["M9", 67.837, 91.125],
    ["M9", 67.837, 131.625],
    ["M9", 71.887, 10.125],
    ["M9", 71.887, 50.625],
    ["M9", 71.887, 91.125],
    ["M9", 71.887, 131.625],
    ["M9", 75.937, 10.125],
    ["M9", 75.937, 50.625],
    ["M9", 75.937, 91.125],
    ["M9", 75.937, 131.625],
    ["M9", 79.987, 10.125],
    ["M9", 79.987, 50.625],
    ["M9", 79.987, 91.125],
    ["M9", 79.987, 131.625],
    ["M9", 84.037, 10.125],
    ["M9", 84.037, 50.625],
    ["M9", 84.037, 91.125],
    ["M9", 84.037, 131.625],
    ["M9", 88.087, 10.125],
    ["M9", 88.087, 50.625],
    ["M9", 88.087, 91.125],
    ["M9", 88.087, 131.625],
    ["M9", 92.137, 10.125],
    ["M9", 92.137, 50.625],
    ["M9", 92.137, 91.125],
    ["M9", 92.137, 131.625],
    ["M9", 96.187, 10.125],
    ["M9", 96.187, 50.625],
    ["M9", 96.187, 91.125],
    ["M9", 96.187, 131.625],
    ["M9", 100.237, 10.125],
    ["M9", 100.237, 50.625],
    ["M9", 100.237, 91.125],
    ["M9", 100.237, 131.625],
    ["M9", 104.287, 10.125],
    ["M9", 104.287, 50.625],
    ["M9", 104.287, 91.125],
    ["M9", 104.287, 131.625],
]
sources.VSS = [
    ["M9", 1.012, 30.375],
    ["M9", 1.012, 70.875],
    ["M9", 1.012, 111.375],
    ["M9", 1.012, 151.875],
    ["M9", 5.062, 30.375],
    ["M9", 5.062, 70.875],
    ["M9", 5.062, 111.375],
    ["M9", 5.062, 151.875],
    ["M9", 9.112, 30.375],
    ["M9", 9.112, 70.875],
    ["M9", 9.112, 111.375],
    ["M9", 9.112, 151.875],
    ["M9", 13.162, 30.375],
    ["M9", 13.162, 70.875],
    ["M9", 13.162, 111.375],
    ["M9", 13.162, 151.875],
    ["M9", 17.212, 30.375],
    ["M9", 17.212, 70.875],
    ["M9", 17.212, 111.375],
    ["M9", 17.212, 151.875],
    ["M9", 21.262, 30.375],
    ["M9", 21.262, 70.875],
    ["M9", 21.262, 111.375],
    ["M9", 21.262, 151.875],
    ["M9", 25.312, 30.375],
    ["M9", 25.312, 70.875],
    ["M9", 25.312, 111.375],
    ["M9", 25.312, 151.875],
    ["M9", 29.362, 30.375],
    ["M9", 29.362, 70.875],
    ["M9", 29.362, 111.375],
    ["M9", 29.362, 151.875],
    ["M9", 33.412, 30.375],
    ["M9", 33.412, 70.875],
    ["M9", 33.412, 111.375],
    ["M9", 33.412, 151.875],
    ["M9", 37.462, 30.375],
    ["M9", 37.462, 70.875],
    ["M9", 37.462, 111.375],
    ["M9", 37.462, 151.875],
    ["M9", 41.512, 30.375],
    ["M9", 41.512, 70.875],
    ["M9", 41.512, 111.375],
    ["M9", 41.512, 151.875],
    ["M9", 45.562, 30.375],
    ["M9", 45.562, 70.875],
    ["M9", 45.562, 111.375],
    ["M9", 45.562, 151.875],
    ["M9", 49.612, 30.375],
    ["M9", 49.612, 70.875],
    ["M9", 49.612, 111.375],
    ["M9", 49.612, 151.875],
    ["M9", 53.662, 30.375],
    ["M9", 53.662, 70.875],
    ["M9", 53.662, 111.375],
    ["M9", 53.662, 151.875],
    ["M9", 57.712, 30.375],
    ["M9", 57.712, 70.875],
    ["M9", 57.712, 111.375],
    ["M9", 57.712, 151.875],
    ["M9", 61.762, 30.375],
    ["M9", 61.762, 70.875],
    ["M9", 61.762, 111.375],
    ["M9", 61.762, 151.875],
    ["M9", 65.812, 30.375],
    ["M9", 65.812, 70.875],
    ["M9", 65.812, 111.375],
    ["M9", 65.812, 151.875],
    ["M9", 69.862, 30.375],
    ["M9", 69.862, 70.875],
    ["M9", 69.862, 111.375],
    ["M9", 69.862, 151.875],
    ["M9", 73.912, 30.375],
    ["M9", 73.912, 70.875],
    ["M9", 73.912, 111.375],
    ["M9", 73.912, 151.875],
    ["M9", 77.962, 30.375],
    ["M9", 77.962, 70.875],
    ["M9", 77.962, 111.375],
    ["M9", 77.962, 151.875],
    ["M9", 82.012, 30.375],
    ["M9", 82.012, 70.875],
    ["M9", 82.012, 111.375],
    ["M9", 82.012, 151.875],
    ["M9", 86.062, 30.375],
    ["M9", 86.062, 70.875],
    ["M9", 86.062, 111.375],
    ["M9", 86.062, 151.875],
    ["M9", 90.112, 30.375],
    ["M9", 90.112, 70.875],
    ["M9", 90.112, 111.375],
    ["M9", 90.112, 151.875],
    ["M9", 94.162, 30.375],
    ["M9", 94.162, 70.875],
    ["M9", 94.162, 111.375],
    ["M9", 94.162, 151.875],
    ["M9", 98.212, 30.375],
    ["M9", 98.212, 70.875],
    ["M9", 98.212, 111.375],
    ["M9", 98.212, 151.875],
    ["M9", 102.262, 30.375],
    ["M9", 102.262, 70.875],
    ["M9", 102.262, 111.375],
    ["M9", 102.262, 151.875],
    ["M9", 106.312, 30.375],
    ["M9", 106.312, 70.875],
    ["M9", 106.312, 111.375],
    ["M9", 106.312, 151.875],
]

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
