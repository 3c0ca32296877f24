# ----------------------------------------------------------------------------
# enfield_dls_eco.toml
# Sign-off configuration of release 1.1, the functional ECO
# ----------------------------------------------------------------------------

include = "signoff/enfield_dls.limits.toml"
name    = "enfield_dls_eco"
design  = "eco/design.json"

[files]
synth = "build/eco/synth/enfield_dls.v"
def   = "build/eco/final/enfield_dls.def"
gds   = "build/eco/final/enfield_dls.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views of release 1.1
# ----------------------------------------------------------------------------

# make eco-views-commit copies them from the build into views_1.1/
[[rebuilt]]
committed = "views_1.1/*.lef"
built     = "build/eco/views/*.lef"

[[rebuilt]]
committed = "views_1.1/*.lib"
built     = "build/eco/views/*.lib"

[[rebuilt]]
committed = "views_1.1/enfield_dls_*.sdc"
built     = "build/eco/views/enfield_dls_*.sdc"

[[rebuilt]]
committed = "views_1.1/pin_order.csv"
built     = "build/eco/views/pin_order.csv"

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
# Frozen layout of release 1.0
# ----------------------------------------------------------------------------

# The ECO starts from the routed release 1.0 database. Its ports, pins,
# outline and clock tree stay, and no released cell moves, except the
# cells listed below. make eco-frozen writes the list from the ECO stage's
# report.
[frozen]
start  = "build/flow/final/enfield_dls.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the AVG_SHIFT patch removes the gates of the changed cones that lost every load, adds 59 registers on existing clock leaves, and lets the legalizer move the few cells that timing repair resized"
# Generated by flow/eco_frozen.py from build/eco/reports/eco_patch.rpt. Do not edit.
except = [
    # gates of the old cones, removed once their loads had moved to the new cones (212)
    "load_slew943",
    "remap2624",
    "remap2781",
    "remap2782",
    "u_regs._0874_",
    "u_regs._0927_",
    "u_regs._0992_",
    "u_regs._0996_",
    "u_regs._0997_",
    "u_regs._0998_",
    "u_regs._0999_",
    "u_regs._1069_",
    "u_regs._1073_",
    "u_regs._1077_",
    "u_regs._1078_",
    "u_regs._1079_",
    "u_regs._1080_",
    "u_regs._1081_",
    "u_regs._1089_",
    "u_regs._1095_",
    "u_regs._1097_",
    "u_regs._1100_",
    "u_regs._1101_",
    "u_regs._1103_",
    "u_regs._1104_",
    "u_regs._1105_",
    "u_regs._1106_",
    "u_regs._1111_",
    "u_regs._1112_",
    "u_regs._1113_",
    "u_regs._1114_",
    "u_regs._1115_",
    "u_regs._1116_",
    "u_regs._1117_",
    "u_regs._1118_",
    "u_thr_update._1938_",
    "u_thr_update._1939_",
    "u_thr_update._1940_",
    "u_thr_update._1941_",
    "u_thr_update._1942_",
    "u_thr_update._1943_",
    "u_thr_update._1944_",
    "u_thr_update._1945_",
    "u_thr_update._1946_",
    "u_thr_update._1947_",
    "u_thr_update._1948_",
    "u_thr_update._1949_",
    "u_thr_update._1950_",
    "u_thr_update._1951_",
    "u_thr_update._1952_",
    "u_thr_update._1953_",
    "u_thr_update._1954_",
    "u_thr_update._1955_",
    "u_thr_update._1956_",
    "u_thr_update._1957_",
    "u_thr_update._1958_",
    "u_thr_update._1959_",
    "u_thr_update._1960_",
    "u_thr_update._1961_",
    "u_thr_update._1962_",
    "u_thr_update._1963_",
    "u_thr_update._1964_",
    "u_thr_update._1965_",
    "u_thr_update._1966_",
    "u_thr_update._1967_",
    "u_thr_update._1968_",
    "u_thr_update._1969_",
    "u_thr_update._1970_",
    "u_thr_update._1971_",
    "u_thr_update._1972_",
    "u_thr_update._1973_",
    "u_thr_update._1974_",
    "u_thr_update._1975_",
    "u_thr_update._1976_",
    "u_thr_update._1977_",
    "u_thr_update._1978_",
    "u_thr_update._1979_",
    "u_thr_update._1980_",
    "u_thr_update._1981_",
    "u_thr_update._1982_",
    "u_thr_update._1983_",
    "u_thr_update._1984_",
    "u_thr_update._1985_",
    "u_thr_update._1986_",
    "u_thr_update._1987_",
    "u_thr_update._1988_",
    "u_thr_update._1992_",
    "u_thr_update._1993_",
    "u_thr_update._1994_",
    "u_thr_update._1995_",
    "u_thr_update._1996_",
    "u_thr_update._1997_",
    "u_thr_update._1998_",
    "u_thr_update._1999_",
    "u_thr_update._2000_",
    "u_thr_update._2001_",
    "u_thr_update._2002_",
    "u_thr_update._2003_",
    "u_thr_update._2004_",
    "u_thr_update._2005_",
    "u_thr_update._2006_",
    "u_thr_update._2007_",
    "u_thr_update._2008_",
    "u_thr_update._2009_",
    "u_thr_update._2010_",
    "u_thr_update._2011_",
    "u_thr_update._2012_",
    "u_thr_update._2013_",
    "u_thr_update._2014_",
    "u_thr_update._2015_",
    "u_thr_update._2016_",
    "u_thr_update._2017_",
    "u_thr_update._2018_",
    "u_thr_update._2019_",
    "u_thr_update._2020_",
    "u_thr_update._2021_",
    "u_thr_update._2022_",
    "u_thr_update._2023_",
    "u_thr_update._2024_",
    "u_thr_update._2025_",
    "u_thr_update._2026_",
    "u_thr_update._2027_",
    "u_thr_update._2028_",
    "u_thr_update._2029_",
    "u_thr_update._2030_",
    "u_thr_update._2031_",
    "u_thr_update._2032_",
    "u_thr_update._2033_",
    "u_thr_update._2034_",
    "u_thr_update._2035_",
    "u_thr_update._2036_",
    "u_thr_update._2037_",
    "u_thr_update._2038_",
    "u_thr_update._2039_",
    "u_thr_update._2040_",
    "u_thr_update._2041_",
    "u_thr_update._2042_",
    "u_thr_update._2043_",
    "u_thr_update._2044_",
    "u_thr_update._2045_",
    "u_thr_update._2046_",
    "u_thr_update._2047_",
    "u_thr_update._2048_",
    "u_thr_update._2049_",
    "u_thr_update._2050_",
    "u_thr_update._2051_",
    "u_thr_update._2052_",
    "u_thr_update._2054_",
    "u_thr_update._2055_",
    "u_thr_update._2056_",
    "u_thr_update._2057_",
    "u_thr_update._2058_",
    "u_thr_update._2059_",
    "u_thr_update._2060_",
    "u_thr_update._2062_",
    "u_thr_update._2063_",
    "u_thr_update._2064_",
    "u_thr_update._2065_",
    "u_thr_update._2066_",
    "u_thr_update._2067_",
    "u_thr_update._2068_",
    "u_thr_update._2069_",
    "u_thr_update._2070_",
    "u_thr_update._2071_",
    "u_thr_update._2072_",
    "u_thr_update._2073_",
    "u_thr_update._2074_",
    "u_thr_update._2075_",
    "u_thr_update._2076_",
    "u_thr_update._2077_",
    "u_thr_update._2078_",
    "u_thr_update._2079_",
    "u_thr_update._2080_",
    "u_thr_update._2081_",
    "u_thr_update._2082_",
    "u_thr_update._2083_",
    "u_thr_update._2084_",
    "u_thr_update._2085_",
    "u_thr_update._2086_",
    "u_thr_update._2087_",
    "u_thr_update._2088_",
    "u_thr_update._2089_",
    "u_thr_update._2090_",
    "u_thr_update._2091_",
    "u_thr_update._2092_",
    "u_thr_update._2093_",
    "u_thr_update._2094_",
    "u_thr_update._2095_",
    "u_thr_update._2096_",
    "u_thr_update._2097_",
    "u_thr_update._2098_",
    "u_thr_update._2099_",
    "u_thr_update._2100_",
    "u_thr_update._2101_",
    "u_thr_update._2102_",
    "u_thr_update._2103_",
    "u_thr_update._2104_",
    "u_thr_update._2105_",
    "u_thr_update._2106_",
    "u_thr_update._2107_",
    "u_thr_update._2108_",
    "u_thr_update._2109_",
    "u_thr_update._2110_",
    "u_thr_update._2112_",
    "u_thr_update._2113_",
    "u_thr_update._2114_",
    "u_thr_update._2116_",
    "u_thr_update._2117_",
    "u_thr_update._2118_",
    "u_thr_update._2119_",
    "u_thr_update._2120_",
    "u_thr_update._2121_",
    # cells resized by timing repair and moved by the legalizer (18)
    "hold3712",
    "hold3834",
    "hold3896",
    "hold3898",
    "hold3901",
    "hold4054",
    "hold4590",
    "hold4622",
    "hold4639",
    "hold4767",
    "hold5737",
    "hold6491",
    "hold6495",
    "hold6498",
    "hold6525",
    "hold6573",
    "hold6581",
    "hold6640",
    # registers added by the patch, each a new sink of a clock leaf (59)
    "u_regs.avg_shift[0]$_SDFFE_PP0P_",
    "u_regs.avg_shift[1]$_SDFFE_PP1P_",
    "u_regs.avg_shift[2]$_SDFFE_PP1P_",
    "u_regs.avg_shift[3]$_SDFFE_PP0P_",
    "u_thr_update.active_tail[0]$_DFFE_PP_",
    "u_thr_update.active_tail[10]$_DFFE_PP_",
    "u_thr_update.active_tail[11]$_DFFE_PP_",
    "u_thr_update.active_tail[12]$_DFFE_PP_",
    "u_thr_update.active_tail[13]$_DFFE_PP_",
    "u_thr_update.active_tail[14]$_DFFE_PP_",
    "u_thr_update.active_tail[15]$_DFFE_PP_",
    "u_thr_update.active_tail[16]$_DFFE_PP_",
    "u_thr_update.active_tail[17]$_DFFE_PP_",
    "u_thr_update.active_tail[18]$_DFFE_PP_",
    "u_thr_update.active_tail[19]$_DFFE_PP_",
    "u_thr_update.active_tail[1]$_DFFE_PP_",
    "u_thr_update.active_tail[20]$_DFFE_PP_",
    "u_thr_update.active_tail[21]$_DFFE_PP_",
    "u_thr_update.active_tail[22]$_DFFE_PP_",
    "u_thr_update.active_tail[23]$_DFFE_PP_",
    "u_thr_update.active_tail[24]$_DFFE_PP_",
    "u_thr_update.active_tail[25]$_DFFE_PP_",
    "u_thr_update.active_tail[26]$_DFFE_PP_",
    "u_thr_update.active_tail[27]$_DFFE_PP_",
    "u_thr_update.active_tail[2]$_DFFE_PP_",
    "u_thr_update.active_tail[3]$_DFFE_PP_",
    "u_thr_update.active_tail[4]$_DFFE_PP_",
    "u_thr_update.active_tail[5]$_DFFE_PP_",
    "u_thr_update.active_tail[6]$_DFFE_PP_",
    "u_thr_update.active_tail[7]$_DFFE_PP_",
    "u_thr_update.active_tail[8]$_DFFE_PP_",
    "u_thr_update.active_tail[9]$_DFFE_PP_",
    "u_thr_update.op_increment[0]$_DFFE_PP_",
    "u_thr_update.op_increment[10]$_DFFE_PP_",
    "u_thr_update.op_increment[11]$_DFFE_PP_",
    "u_thr_update.op_increment[12]$_DFFE_PP_",
    "u_thr_update.op_increment[13]$_DFFE_PP_",
    "u_thr_update.op_increment[14]$_DFFE_PP_",
    "u_thr_update.op_increment[15]$_DFFE_PP_",
    "u_thr_update.op_increment[16]$_DFFE_PP_",
    "u_thr_update.op_increment[17]$_DFFE_PP_",
    "u_thr_update.op_increment[18]$_DFFE_PP_",
    "u_thr_update.op_increment[19]$_DFFE_PP_",
    "u_thr_update.op_increment[1]$_DFFE_PP_",
    "u_thr_update.op_increment[20]$_DFFE_PP_",
    "u_thr_update.op_increment[21]$_DFFE_PP_",
    "u_thr_update.op_increment[22]$_DFFE_PP_",
    "u_thr_update.op_increment[2]$_DFFE_PP_",
    "u_thr_update.op_increment[3]$_DFFE_PP_",
    "u_thr_update.op_increment[4]$_DFFE_PP_",
    "u_thr_update.op_increment[5]$_DFFE_PP_",
    "u_thr_update.op_increment[6]$_DFFE_PP_",
    "u_thr_update.op_increment[7]$_DFFE_PP_",
    "u_thr_update.op_increment[8]$_DFFE_PP_",
    "u_thr_update.op_increment[9]$_DFFE_PP_",
    "u_thr_update.sweep_shift[0]$_SDFFE_PP0P_",
    "u_thr_update.sweep_shift[1]$_SDFFE_PP1P_",
    "u_thr_update.sweep_shift[2]$_SDFFE_PP1P_",
    "u_thr_update.sweep_shift[3]$_SDFFE_PP0P_",
]
# End of the generated list

# ----------------------------------------------------------------------------
# Size of the ECO
# ----------------------------------------------------------------------------

# From the ECO plan in the specification: 661 cells of the patch and up to
# 20% more from timing repair, the 212 gates of the old cones and 20% more,
# at most 100 cells resized, and the nets of the changed cones with the
# neighbours that the router moves.
[[goal]]
figure = "cells_added"
max    = 800

[[goal]]
figure = "cells_removed"
max    = 255

[[goal]]
figure = "cells_resized"
max    = 100

[[goal]]
figure = "nets_rerouted"
max    = 2000
