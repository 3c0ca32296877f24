# Enfield-DLS

Enfield-DLS is the downlink MAC scheduler macro of a small-cell baseband
chip. In every 0.5 ms slot it ranks up to 256 UEs on the 18 subbands of a
100 MHz NR carrier by a proportional-fair metric, serves queued HARQ
retransmissions, assigns the subbands with buffer deduction over up to four
passes, and streams the grants to downlink PHY control. It is hardened once
in ASAP7 as `enfield_dls` at 983.04 MHz, with nine metric lanes, 44,183
placed cells (release 1.1) and seven SRAM macros, and the chip abuts four
copies in one row.

![Routed layout of release 1.1 (R13): SRAMs, cells by unit and pins](runs/r13_layout.png)

## Status

**Release 1.1 is commit de83827 (tag v1.1), the release that the chip
takes.** It adds the `AVG_SHIFT` register, which makes the averaging
window of the throughput update programmable (specification, section
2.9), as a functional ECO on the routed release 1.0 macro (plan, section
11). The ECO added 726 cells and removed 212, and the outline, pins, clock
tree buffers and every other released cell stayed in place. From a clean
checkout of de83827 with an empty build folder, `make signoff` signed off
both releases (release 1.0 with 30 checks passed, release 1.1 with 31)
and every project check passed on both databases, and `signoff run
signoff/enfield_dls_eco.toml --release` ended in **SIGNOFF PASS** with
nothing open (R14, `runs/r14_release.rst`). R14 rebuilt the ECO layout of
R13 file for file, so the figures below, from R13, are those of the
release.

| Target | Specification | Release 1.1 | Run |
|---|---|---|---|
| Clock | 983.04 MHz (1017.25 ps) | setup slack +45.0 ps at SS with 5% OCV | R13 |
| Hold | SS and FF | +37.7 ps at SS, +11.1 ps at FF | R13 |
| SRAM paths (estimates, typical view with 10% derate) | as above | setup +149.6 ps at SS; hold +89.0 ps at SS and +15.3 ps at FF | R13 own check |
| core_clk insertion at SS | at most 350 ps | 246.7 ps over all 10,273 sinks | R13 own check |
| core_clk skew at SS | within 80 ps | 44.5 ps over all sinks | R13 own check |
| Clock slew at TT | at most 60 ps | 35.1 ps | R13 |
| SLVT share | at most 28% | 0% (LVT 5,968, RVT 38,215) | R13 own check |
| Static IR drop | at most 2.5% a rail | 1.08% | R13 |
| Decision length | at most 4,000 cycles | 2,294 cycles | R13 bench |
| Outline | 182.25 x 121.50 um (locked goal) | unchanged, 22,143.375 um2; 57.1% routed | R13 |
| ECO size | plan, section 11.3 | 726 cells added, 212 removed, 49 resized, 1,493 nets rerouted | R13 |
| Frozen layout | ports, pins, pin order, outline, placement, clock tree | unchanged but for the listed cells | R13 |
| Views | LEF and pin order equal release 1.0's | equal; timing models within 0.5 ps of the routed macro | R13 own check |
| Four copies in a row | arrayable | 3 seams with no new DRC marker; straps line up | R13 own check |
| Routing | M1 to M7, M8 and M9 for the grid | 0 router violations, DRC and LVS clean | R13 |
| Function | bit-exact to the model | 12 bench runs pass (the seven 1.0 cases, five 1.0 tests, two new cases, two new tests); gate simulation 24 of 24 | R13 |
| Coverage and mutants | 90%, 26 of 30, 14 of 20 | bar met, with the unreachable saturating arm excluded; 28 of 30 and 20 of 20 | R13 |
| Power | none | 36.3 mW on the workload at TT | R13 |

**Release 1.0 is commit f0ab8fc (tag v1.0) and stays buildable.** Its
RTL, testbench and cases are held unchanged by the lock, and `make
signoff` signs it off first, with its own configuration
(`signoff/enfield_dls.toml`), before release 1.1. Its figures are in the
R10 and R12 records, and R14 signed it off again from the same clean
checkout as release 1.1.

## What is open

- The 59 registers that the ECO added are not on a scan chain.
- No port shows the cycle in which a ring write takes effect, so the rule
  for an `AVG_SHIFT` write at the edge that starts the sweep is covered by
  the model's test and, to within about 1.3 ns, by `test=shift_edge`.
- Two of the 30 drawn mutants survive the sign-off mutant check in both
  releases, within its bar. `make mutant-proof` and `make
  eco-mutant-proof` prove both equal to the original design over the
  reachable states. The proof of the ring node's write-data capture holds
  in the functional mode only.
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
| `flow/`, `tools/` | synthesis, floorplan, grid, scan, placement, tree, routing, GDS, views, ECO stages |
| `eco/` | release 1.1 patches of the RTL and testbench, its design description and make targets |
| `views_1.1/` | committed hand-off views of release 1.1, which the chip takes |
| `views/` | committed hand-off views of release 1.0 |
| `scripts/` | the project's own checks and the landing script |
| `signoff/` | sign-off configurations of both releases, locked limits, pending list (empty) |
| `runs/` | table of runs, run records, report excerpts, layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, the sign-off command's lock, design, bench, coverage and mutant
checks on both releases, the proofs of the two surviving mutants on both
releases, the flow through placement with its checks (`check-placed`,
`check-floorplan`),
`signoff run --early` on the placed design, the equivalence of the placed
netlist with the RTL, the scan shift through all eight chains and the
four-state reset run.

`make signoff` rebuilds every stage of release 1.0 from RTL to GDS and the
hand-off views, runs the project's checks (clock tree, SRAM paths, SLVT
share, utilization, pin offsets, scan shift on the routed netlist,
four-state reset, timing models, four-copy row) and the whole sign-off run
of release 1.0. It then applies the release 1.1 patches, runs the ECO on
the routed release 1.0 database, the same checks on the ECO database, and
the whole sign-off run of release 1.1. It fails if anything fails. `make
eco-views` writes release 1.1's views and their manifest into
`build/eco/views/`, and `make eco-views-commit` copies the text views into
`views_1.1/`.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
in `tools/README.rst` with their versions, plus OpenROAD-flow-scripts'
ASAP7 platform, KLayout, Verilator, Yosys and Python 3 with pytest.
