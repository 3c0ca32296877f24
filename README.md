# Enfield-DLS

Enfield-DLS is the downlink MAC scheduler macro of a small-cell baseband
chip. In every 0.5 ms slot it ranks up to 256 UEs on the 18 subbands of a
100 MHz NR carrier by a proportional-fair metric, serves queued HARQ
retransmissions, assigns the subbands with buffer deduction over up to four
passes, and streams the grants to downlink PHY control. It is hardened once
in ASAP7 as `enfield_dls` at 983.04 MHz, with nine metric lanes, 43,669
placed cells and seven SRAM macros, and the chip abuts four copies in one
row.

![Routed layout of R10: SRAMs, cells by unit and pins](runs/r10_layout.png)

## Status

**Release 1.0 is commit f0ab8fc, and the macro is signed off.** From a
clean checkout of that commit with an empty build folder, `make signoff`
and `signoff run signoff/enfield_dls.toml --release` both ended in
**SIGNOFF PASS** with 30 checks passed and nothing open, and every project
check passed (R12, `runs/r12_release.rst`). The RTL is frozen (commit
aae3d20) and the outline is 182.25 x 121.50 um. R12 rebuilt the layout of
R10 file for file, so the figures below, from R10 unless the row says
otherwise, are those of the release.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 983.04 MHz (1017.25 ps) | setup slack +74.5 ps at SS with 5% OCV | R10 |
| Hold | SS and FF | +38.0 ps at SS, +11.5 ps at FF | R10 |
| SRAM paths (estimates, typical view with 10% derate) | as above | setup +175.3 ps at SS; hold +89.0 ps at SS and +15.3 ps at FF | R10 `make sram-paths` |
| core_clk insertion at SS | at most 350 ps | 246.0 ps over all 10,214 sinks with the SRAM clock pins | R10 own check |
| core_clk skew at SS | within 80 ps | 44.2 ps over all sinks | R10 own check |
| Clock slew at TT | at most 60 ps | 26.5 ps | R10 |
| SLVT share | at most 28% | 0% (LVT 5,938, RVT 37,731) | R10 own check |
| Static IR drop | at most 2.5% a rail | 1.08% VDD, 1.08% VSS, from ideal M9 straps | R10 |
| Decision length | at most 4,000 cycles | 2,294 cycles, four passes, 256 UEs | R10 bench |
| Outline | 182.25 x 121.50 um (locked goal) | 22,143.375 um2; 53.8% at the floorplan, 56.8% routed | R10 |
| Placed cells | about 50,000 (corrected to the routed size) | 43,669 at 9 lanes | R10 |
| West and east pins | identical offsets | 10 pairs identical | R10 own check |
| Four copies in a row | arrayable | 3 seams with no new DRC marker; M8 and M9 straps line up | R10 own check |
| Routing | M1 to M7, M8 and M9 for the grid | no signal above M7, 0 router violations, DRC and LVS clean | R10 |
| Timing models | within 10 ps | 2,808 port figures within 0.5 ps at SS, TT and FF; no arc on the reset pins, as the integration notes state | R10 own check |
| Committed views | equal to the rebuilt ones | LEF, three Liberty models, two SDCs and the pin order equal | R10 |
| Function | bit-exact to the model | 12 bench runs pass; gate simulation 24 of 24 | R10 |
| Coverage and mutants | 90% lines and branches | 100% lines, 99.4% branches; mutants 28 of 30 and 20 of 20 in control logic; both survivors proved equal | R10, R11 |
| Power | none | 36.1 mW on the workload at TT | R10 |

## What is open

- Two of the 30 drawn mutants survive the sign-off mutant check, within
  its bar of 26. `make mutant-proof` proves both equal to the original
  design over the reachable states (R11). The proof of the ring node's
  write-data capture holds in the functional mode only (`scan_en` low,
  `ring_clk` at most half of `core_clk`), so that mutant is a weakness of
  the bench in the shift mode.
- Paths at the SRAM pins, power and IR drop rest on the SRAMs' typical
  view and Liberty power. DRC and LVS see the SRAMs as abstracts only.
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
| `views/` | committed hand-off views: LEF, Liberty at SS, TT and FF, SDC of each mode, pin order |
| `scripts/` | the project's own checks and the landing script |
| `signoff/` | sign-off configuration, locked limits, pending list (empty) |
| `runs/` | table of runs, run records, report excerpts, layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, the sign-off command's lock, design, bench, coverage and mutant
checks, the proofs of the two surviving mutants, the flow through placement with its checks (`check-placed`,
`check-floorplan`), `signoff run --early` on the placed design, the
equivalence of the placed netlist with the RTL, the scan shift through all
eight chains and the four-state reset run.

`make signoff` rebuilds every stage from RTL to GDS and the hand-off views,
then runs the project's checks (clock tree, SRAM paths, SLVT share,
utilization, pin offsets, scan shift on the routed netlist, four-state
reset, timing models, four-copy row) and the whole sign-off run, about 17
minutes on 8 threads with 36 GB. `make views` writes the hand-off views and
their manifest into `build/flow/views/`, and `make views-commit` copies the
text views into `views/`.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
in `tools/README.rst` with their versions, plus OpenROAD-flow-scripts'
ASAP7 platform, KLayout, Verilator and Python 3 with pytest.
