# Enfield-DLS

Enfield-DLS is the downlink MAC scheduler macro of a small-cell baseband
chip. In every 0.5 ms slot it ranks up to 256 UEs on the 18 subbands of a
100 MHz NR carrier by a proportional-fair metric, serves queued HARQ
retransmissions, assigns the subbands with buffer deduction over up to four
passes, and streams the grants to downlink PHY control. It is hardened once
in ASAP7 as `enfield_dls` at 983.04 MHz, with nine metric lanes, about
43,500 placed cells and seven SRAM macros, and the chip abuts four copies in
one row.

![Routed layout](runs/r05_layout.png)

## Status

The RTL is frozen (commit aae3d20) and the outline is fixed at
182.25 x 121.50 um. The whole sign-off runs R06 (commit 1cd3db0) and R07
(commit e3e50df, the last change to the bench) both ended in **SIGNOFF
PASS** (28 checks passed, the rest not applicable), with the same layout
and figures. Every figure below comes from R07. The macro is
still **not signed off**, because one of the project's own checks fails:
the Liberty views take the two reset ports up to 152 ps later than the
routed macro (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 983.04 MHz (1017.25 ps) | setup slack +56.2 ps at SS with 5% OCV | R07 |
| Hold | SS and FF | +34.5 ps at SS, +10.3 ps at FF | R07 |
| core_clk insertion at SS | at most 350 ps | 235.9 ps over all 10,214 sinks with the SRAM clock pins | R07 |
| core_clk skew at SS | within 80 ps | 41.2 ps over all sinks, 18.5 ps over registers | R07 |
| SLVT share | at most 28% | 0% (LVT 4,746, RVT 38,783) | R07 |
| Static IR drop | at most 2.5% a rail | 1.07% VDD, 1.10% VSS | R07 |
| Decision length | at most 4,000 cycles | 2,294 cycles, four passes, 256 UEs | R07 bench |
| Outline | 3:2 at 54% | 182.25 x 121.50 um, 53.8% at the floorplan, 56.7% routed | R07 |
| Placed cells | about 50,000 | 43,529 at 9 lanes | R07 |
| West and east pin offsets | identical | 10 pairs identical | R07 |
| Routing | M1 to M7, M8 and M9 for the grid | no signal above M7, 0 router violations, DRC and LVS clean | R07 |
| Timing models | within 10 ps | data ports within 0.52 ps; reset ports 39 to 152 ps off | R07 views check |
| Function | bit-exact to the model | 12 bench runs pass; gate simulation 24 of 24 | R07 |
| Coverage and mutants | 90% lines and branches | 100% lines, 99.4% branches; mutants 28 of 30 and 20 of 20 in control logic | R07 |

## What is open

- The Liberty views take `core_rst_n` and `ring_rst_n` up to 152 ps later
  than the routed macro. The block bounds both resets with
  `set_max_delay -ignore_clock_latency`, and a Liberty setup arc cannot
  leave out the internal clock latency. It is listed in `signoff/pending`,
  and the integration notes tell the parent to subtract the insertion
  delay.
- Two of the 30 drawn mutants survive, within the bar of 26. A reset value
  of a staging shift field changes no rate, since the mantissa beside it
  resets to zero, and the ring node's write-data capture on a read is never
  used. Both were reasoned about, not proved. Two earlier survivors, a
  served-bytes bit and a dropped reset-synchronizer stage, are caught since
  the `directed` case gained two slots and the bench checks the edge at
  which `ingest_tready` rises after a reset.
- The lane tiles are placed by the timing-driven placer, not fenced into
  one row across the middle as the plan draws them. They spread over the
  middle and the south-west of the core (`runs/r06_place.png`). Timing is
  met, so no region was added.
- The DRC deck sampled 50 of the die's 247 windows, and crossings were not
  searched in the shift mode. Both are the sign-off command's own limits.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, listed in `rtl/files.f` |
| `model/` | Python reference model, its tests and the case generator |
| `tb/`, `tests/cases/` | self-checking testbench, SRAM models, generated cases |
| `constraints/` | `func` and `shift` constraints |
| `flow/`, `tools/` | synthesis, floorplan, grid, scan, placement, tree, routing, GDS, views, ECO |
| `scripts/` | the project's own checks and the landing script |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | table of runs, run records, report excerpts, layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement with its checks (`check-placed`,
`check-floorplan`), `signoff run --early` on the placed design, the
equivalence of the placed netlist with the RTL, the scan shift through all
eight chains and the four-state reset run.

`make signoff` rebuilds every stage from RTL to GDS and the hand-off views,
then runs the project's checks (clock tree, SLVT share, utilization, pin
offsets, scan shift on the routed netlist, four-state reset, Liberty views)
and the whole sign-off run, about 20 minutes on 8 threads with 36 GB.
`make views` writes the hand-off views into `build/flow/views/`.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
in `tools/README.rst` with their versions, plus OpenROAD-flow-scripts'
ASAP7 platform, KLayout, Verilator and Python 3 with pytest.
