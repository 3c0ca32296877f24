# Enfield-DLS

Enfield-DLS is the downlink MAC scheduler macro of a small-cell baseband
chip. In every 0.5 ms slot it ranks up to 256 UEs on the 18 subbands of a
100 MHz NR carrier by a proportional-fair metric, serves queued HARQ
retransmissions, assigns the subbands with buffer deduction over up to four
passes, and streams the grants to downlink PHY control. It is hardened in
ASAP7 as `enfield_dls`, with nine metric lanes and seven SRAM macros.

Release 1.1 at 983.04 MHz (44,183 placed cells) and release 1.2 at
1105.92 MHz (43,459 placed cells) drop into the same row of four abutted
copies. Release 1.3 is the compact derivative at 983.04 MHz in 79% of the
area (44,999 placed cells, 540 of them spare cells), for a chip floorplan
that places a narrower row. Release 1.4 is release 1.3 with the `ALERT`
register, made on release 1.3's routed layout in metal alone on 15 of
those spare cells, a drop-in for release 1.3. Release 1.5 is release
1.4's function with the clocks of idle SRAMs and idle registers stopped,
at 16.1 mW on the workload against release 1.4's 36.3 mW. It is
implemented again from synthesis (44,275 placed cells) and is a drop-in
for release 1.4 at the chip's next base-layer tapeout. Release 1.6 is
release 1.5 at 1105.92 MHz (43,963 placed cells), in release 1.5's
outline and pins, so that the compact row of either chip variant takes
either grade. Release 1.7 is release 1.5's function in a 108.00 x 162.00
um outline (44,689 placed cells) for a chip that stacks the four copies
in one column, fed from the chip's Pad straps across the column.

![Routed layout of release 1.7 (R27): SRAMs, cells by unit, spare-cell groups, the register clock gates (magenta) and the SRAM clock gates (red)](runs/r27_layout.png)

## Status

The table below lists the releases with the run that signed each off and
the records of its figures and its release.

| Release | Function | core_clk | Commit | Sign-off | Records |
|---|---|---|---|---|---|
| 1.0 | released RTL | 983.04 MHz | f0ab8fc | SIGNOFF PASS (R12, again in R14, R16, R18, R20, R22, R26 and R28) | [R10](runs/r10_strap_pitch.rst), [R12](runs/r12_release.rst) |
| 1.1 | 1.0 with `AVG_SHIFT`, by ECO on 1.0's layout | 983.04 MHz | de83827 | SIGNOFF PASS (R14, again in R16, R18, R20, R22, R26 and R28) | [R13](runs/r13_eco.rst), [R14](runs/r14_release.rst) |
| 1.2 | 1.1's, implemented again from synthesis | 1105.92 MHz | fdeb837 | SIGNOFF PASS (R16, again in R18, R20, R22, R26 and R28) | [R15](runs/r15_speed_grade.rst), [R16](runs/r16_release.rst) |
| 1.3 | 1.1's, implemented again in a 162.00 x 108.00 um outline with spare cells | 983.04 MHz | cb16508 | SIGNOFF PASS (R18, again in R20, R22, R26 and R28) | [R17](runs/r17_compact.rst), [R18](runs/r18_release.rst) |
| 1.4 | 1.3 with `ALERT`, in metal alone on 1.3's layout | 983.04 MHz | f1dc2bd | SIGNOFF PASS (R20, again in R22, R26 and R28) | [R19](runs/r19_metal_eco.rst), [R20](runs/r20_release.rst) |
| 1.5 | 1.4's, with idle SRAMs' and registers' clocks stopped, implemented again from synthesis | 983.04 MHz | 17dbfac | SIGNOFF PASS (R22, again in R26 and R28) | [R21](runs/r21_low_power.rst), [R22](runs/r22_release.rst) |
| 1.6 | 1.5's, implemented again from synthesis at the faster clock, with its own bench | 1105.92 MHz | 6f45dea | SIGNOFF PASS (R25, release run R26, again in R28) | [R23](runs/r23_low_power_fast.rst), [R25](runs/r25_bench_correction.rst), [R26](runs/r26_release.rst) |
| 1.7 | 1.5's, implemented again from synthesis in a 108.00 x 162.00 um column outline, with release 1.6's bench | 983.04 MHz | a743949 | SIGNOFF PASS (R27, release run R28) | [R27](runs/r27_column.rst), [R28](runs/r28_release.rst) |

The tags v1.0 and v1.1 of the development repository are not carried
into this one, so each release is named by its commit.

Releases 1.0 to 1.7 are closed. Each release run ended in **SIGNOFF
PASS** with nothing open. From a clean checkout of a743949 with an empty
build folder and an empty `HOME`, `make signoff` rebuilt all eight
releases in 195 minutes and exited 0. All eight signed off, every project
check passed on all eight databases, and all eight routed DEFs and
netlists equal the development builds. `signoff run --release` on
release 1.7 then gave SIGNOFF PASS (R28). CI (`.ci/run`, 46 steps)
passed on a743949, the release commit, and on 9a6da33, alone on the
machine, in 20.0 minutes. Commits after a743949 change only records and
documents.

Release 1.6 signs off with a bench of its own: release 1.5's, with a
patch (`low_power_fast/tb.patch`) that counts a timed `ALERT` read from
the request edge rather than from the ring header. The locked bench's
`meet` case had failed at 904.22 ps for its phase window. The layout is
R23's, unchanged. The corrected bench passes the `meet` case at all 30
periods from 850 to 1100 ps, where the locked one fails at 13, and the
eight faulty copies of `dls_regs` fail it at the locked bench's case
words (R25). Releases 1.4 and 1.5 keep the locked bench.

Release 1.7 met every target on its first layout, and `signoff run
signoff/enfield_dls_column.toml` ends in **SIGNOFF PASS** on it, with
every project check passing, the column forms of the floorplan,
pin-offset and four-copy checks among them (R27). Its release commit is
a743949, and its release run is R28.

The description of each release, with its targets, figures and runs, is
in the release datasheet, [`doc/releases.rst`](doc/releases.rst).

## What is open

- Release 1.7's drop (0.46% on `VDD`) is the macro's own, from the Pad
  crossings to the cells. The chip's Pad straps and V9 cuts are the chip
  grid's share, and the chip's grid analysis must be done for the column.
- The bad inputs of the column checks (`make column-checks-fail`, about
  14 minutes) ran in R27. They are not part of CI or of `make signoff`.
- Release 1.7's worst hold into an SRAM at FF (+19.2 ps into a BSR
  SRAM's write data) rests on the SRAM's typical view.
- Release 1.6's worst hold at FF (+8.1 ps) is a path into a BSR SRAM's
  write data, which rests on the SRAM's typical view.
- The 59 registers that release 1.1's ECO added are on no scan chain.
  Release 1.2 puts every scan flop on a chain, those 59 included.
- In every release the four flops of the two reset synchronizers that
  assert asynchronously are the only registers off the chains, since the
  kit has no scan flop with an asynchronous set or reset. `test_mode`
  bypasses them.
- No port shows the cycle in which a ring write takes effect. The rule
  for an `AVG_SHIFT` write at the edge that starts the sweep is covered by
  the model's test and, to within about 1.3 ns, by `test=shift_edge`.
- Two of the 30 drawn mutants survive the sign-off mutant check in every
  release, within its bar. `make mutant-proof` and `make eco-mutant-proof`
  prove both equal to the original design over the reachable states. The
  proof of the ring node's write-data capture holds in the functional
  mode only.
- Paths at the SRAM pins, power and IR drop rest on the SRAMs' typical
  view and Liberty power. DRC and LVS see the SRAMs as abstracts only.
- The drop shares of releases 1.2 and 1.3 assume that the chip grid keeps
  to 1.25%. The chip's grid analysis must be done again for release 1.2's
  faster clock and for release 1.3's narrower row. The analysis for the
  compact row, made with release 1.4's current, covers release 1.5's lower
  current.
- Release 1.4 took 15 of release 1.3's spare cells. The groups around
  `u_regs` (r0c4, r0c5, r1c5) have 5, 2 and 3 gates left, so a later
  change there must reach further.
- Release 1.4's equivalence rests on the sign-off `equiv` and `rtl`
  checks, since the project's own equivalence job (`make equivalence`)
  gave no answer on the patched netlist. None of the drawn mutants fell
  in the `ALERT` logic, and eight faulty copies of `dls_regs` that the
  bench caught stand in for them (committed since R25 in
  `tests/cases/alert_faults/`).
- Releases 1.4 and 1.5 keep the locked bench, whose timed reads count
  core edges from the ring header. It holds at their 1017.25 ps, but the
  sweep of R25 shows its `meet` case failing correct RTL at 13 of 30
  periods from 850 to 1100 ps. Release 1.6's bench counts from the
  request edge and passes at all 30, and the eight faulty copies fail it
  at the locked bench's case words. The level's bench patch is among the
  locked files that `signoff lock` compares.
- Release 1.5's saving on the SRAM clocks (16.4 mW) rests on the kit's
  SRAM model, which charges the same clock energy whether the chip enable
  is high or not. For a compiled SRAM it is an upper estimate. The grant
  FIFO words' enables have the least slack of the new gates (+169.3 ps at
  SS).
- The case generator's shortest-decision estimate, which places an
  `AVG_SHIFT` write within half of a decision, takes 18 + 4 ranking
  cycles a pass, so it is up to 23 cycles a pass long for a pass that
  ranks fewer subbands (section 2.1 of the specification). With the
  ranked subbands counted, the generator writes the same cases (run by
  hand on c6346e0's model, not committed).
- The DRC deck sampled 50 of the die's 247 windows (38 of 187 on release
  1.3's and 1.4's smaller die). For release 1.4 the runs with seeds 1 to
  3 drew every window that holds a new shape of the change, but not the
  rest of the die. Crossings were not searched in the shift mode. Both
  are the sign-off command's own limits.

## Release 1.7 targets

Release 1.7 is release 1.5's function, clock gating and clock in a
108.00 x 162.00 um outline for a column of four copies. The figures below
come from R27, on the layout that `make column-gds column-views` builds
from the floorplan files of commit ca88556. The targets of release 1.6
and of the older releases are in the release datasheet.

| Target | Specification | Release 1.7 | Run |
|---|---|---|---|
| Clock | 983.04 MHz (1017.25 ps) | setup slack +57.1 ps at SS with 5% OCV and the clock-gating checks, TNS 0 | R27 |
| Hold | SS and FF | +39.5 ps at SS, +11.4 ps at FF | R27 |
| Shift mode | 100 MHz | setup +3.46 ns, hold +39.5 ps at SS | R27 |
| Power on the workload at TT | at most 18.0 mW | 15.80 mW (release 1.5: 16.08 mW) | R27 |
| Outline | 108.00 x 162.00 um, pinned | 108.00 x 162.00 um, 17,496 um2 | R27 |
| Pin bands | free of SRAM halos; ring and strobe at one x north and south | west 64.32, east 40.32, north and south 4.32 um; nearest halos 12.77, 4.99, 46.07 and 3.72 um away | R27 own check |
| Path classes | ranking, rate read, register read against release 1.5's | +67.8, +281.6 and +135.2 ps with sign-off's extraction (release 1.5: +82.0, +349.1, +141.3) | R27 own check |
| SRAM gates' enables | met after the tree | +159.8 ps after the tree, +180.6 ps with sign-off's extraction | R27 own check |
| SLVT share | at most 28% | 0 | R27 own check |
| Port registers | within 5% of the period of their mean arrival (50.9 ps) | within 19.4 ps at SS | R27 |
| core_clk insertion and skew at SS | at most 350 and 80 ps, all sinks | 251.5 and 64.7 ps over 10,364 sinks | R27 own check |
| Clock slew at TT | at most 60 ps | 28.3 ps | R27 |
| Static IR drop of the macro | at most 1.25% a rail, fed at the Pad crossings | 0.46% (3.25 mV) `VDD`, 0.43% `VSS`; 0.30% and 0.39% with every M9 pin at the supply | R27 |
| Utilization | release 1.3's cap, 74% | 72.6% | R27 own check |
| SRAM paths (estimates) | setup and hold at SS, hold at FF | +138.4, +108.9 and +19.2 ps | R27 own check |
| SRAM clock activity | each SRAM's clock rate equal to its chip-enable duty | equal for all seven (0.37% to 24.1% of the cycles) | R27 own check |
| Spare cells | release 1.3's rules | 45 groups, every row point within 14.0 um of one, none taken | R27 own check |
| Scan | every register on a chain, core_clk chains within one flop | 10,422 of 10,422 scan flops; 1,479 and 1,480 | R27 own check |
| Equivalence | synthesized netlist and the RTL, clock gates as enables | 10,427 registers, 77 outputs and 551 macro inputs proved, both | R27 |
| Function | release 1.5's twelve runs and cases with release 1.6's bench; decision at most 4,000 cycles | 16 of 16 items; 2,294 cycles; gate simulation 24 of 24 | R27 |
| Coverage and mutants | 90%, 26 of 30, 14 of 20 | 100% of lines, 99.7% of branches; 28 of 30, 20 of 20 | R27 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS clean | R27 |
| Four-copy column | seams clean, M9 straps meeting, south outputs on north inputs | 3 seams with no new marker; 53 of 53 straps and 10 of 10 pins at each | R27 own check |
| Timing models, reset | within 10 ps; 12 four-state runs | 2,808 figures within 10 ps; 12 pass | R27 own check |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, release datasheet (`releases.rst`) |
| `rtl/` | SystemVerilog, one module per file, listed in `rtl/files.f` |
| `model/` | Python reference model, its tests and the case generator |
| `tb/`, `tests/cases/` | self-checking testbench, SRAM models, generated cases, mutant patches and faulty copies of `dls_regs` |
| `constraints/` | `func` and `shift` constraints; the grade's `func` file sets the period and reads release 1.0's |
| `flow/`, `tools/` | synthesis, floorplan, grid, scan, placement, tree, routing, GDS, views, ECO stages |
| `eco/` | release 1.1 patches of the RTL and testbench, its design description and make targets |
| `fast/` | release 1.2, the speed grade: its make targets, design description and placement trial |
| `compact/` | release 1.3, the compact derivative: its make targets, outline and SRAM placement |
| `compact_eco/` | release 1.4, the metal-only change: its patches, design description, patch on release 1.3's netlist and make targets |
| `low_power/` | release 1.5: its power patch, design description and make targets |
| `low_power_fast/` | release 1.6: its design description, bench patch and make targets |
| `column/` | release 1.7: its outline, SRAM placement, pin plan, design description and make targets |
| `views_1.7/` | committed hand-off views of release 1.7 and its spare-cell map |
| `views_1.6/` | committed hand-off views of release 1.6 and its spare-cell map |
| `views_1.5/` | committed hand-off views of release 1.5 and its spare-cell map |
| `views_1.4/` | committed hand-off views of release 1.4 and its spare-cell map with the taken cells |
| `views_1.3/` | committed hand-off views of release 1.3 and its spare-cell map |
| `views_1.1/` | committed hand-off views of release 1.1, which the chip takes at 983.04 MHz |
| `views_1.2/` | committed hand-off views of release 1.2, for the chip at 1105.92 MHz |
| `views/` | committed hand-off views of release 1.0 |
| `scripts/` | the project's own checks and the landing script |
| `signoff/` | sign-off configurations of the eight releases, locked limits of the six levels, pending list (empty) |
| `runs/` | table of runs, run records, report excerpts, layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, and for each release the steps below. A level with a layout of its
own runs its flow through placement, since its outline, floorplan, pins
or period are its own, while releases 1.1 and 1.4, which are made on
another release's routed layout, run only the checks of their
configurations. Coverage and mutants, about two and a half minutes a
level, run in CI on releases 1.0 and 1.1, and on every release in its
whole sign-off run.

| Release | Steps in CI | Why |
|---|---|---|
| 1.0 | lock, design, bench, coverage and mutants; mutant proof; flow through placement with `check-placed` and `check-floorplan`; `--early`; placed netlist against the RTL; scan shift through all eight chains; four-state reset | the released RTL and the base flow |
| 1.1 | patched sources; lock, design, bench, coverage and mutants; mutant proof | an ECO on release 1.0's layout |
| 1.2 | lock, design and bench; flow through placement; `--early`; placed netlist against release 1.1's RTL | its own layout at 904.22 ps |
| 1.3 | lock, design and bench; flow through placement with the placed-design, floorplan and spare-cell checks; `--early`; placed netlist against release 1.1's RTL | its own outline, floorplan and spare cells |
| 1.4 | patched sources; lock, design and bench | a metal change on release 1.3's layout |
| 1.5 | patched sources; the steps of release 1.3, against its own RTL | its own layout with clock gates |
| 1.6 | its bench; the steps of release 1.5 at 904.22 ps; the sweep of its timed reads with the faulty copies of `dls_regs` (about a minute) | its own period and bench |
| 1.7 | the steps of release 1.5 with the column form of the floorplan check | its own outline, pins and grid |

CI passed 46 steps on 9a6da33 in 20.0 minutes, alone on the machine, at
its 20-minute aim. Release 1.7's steps take 77 s of it (lock, design and
bench 28 s, placement 27 s, floorplan 7 s, equivalence 14 s) and its
`--early` 116 s in the background. On a743949, with release 1.7's release
run beside it, CI took 22.1 minutes. Before release 1.7 (a30f243) it took
18.7 minutes. On 2f2e24e, whose commits after 9a6da33 change documents
only, CI passed the same 46 steps alone on the machine in 23.7 minutes,
over the aim. Release 1.7's five foreground steps took 113 s there
against 77 s on 9a6da33, with the same inputs, so the machine ran them
more slowly; the other steps' times on 9a6da33 are not on record.

`make signoff` rebuilds every stage of release 1.0 from RTL to GDS and the
hand-off views, runs the project's checks (clock tree, SRAM paths, SLVT
share, utilization, pin offsets, scan shift on the routed netlist,
four-state reset, timing models, four-copy row) and the whole sign-off run
of release 1.0. It then applies the release 1.1 patches, runs the ECO on
the routed release 1.0 database, the same checks on the ECO database, and
the whole sign-off run of release 1.1. Next it builds release 1.2 in
`build/fast` from synthesis to GDS and views, runs the same checks there
(with every register on a chain, the chains balanced, and the LEF and pin
order against release 1.1's) and release 1.2's whole sign-off run. Then
it builds release 1.3 in `build/compact` from synthesis to GDS and views,
runs the same checks there (with every register on a chain, the chains
balanced, the level's utilization cap and the spare cells) and release
1.3's whole sign-off run. Next it makes release 1.4 on release 1.3's
routed layout in `build/compact_eco` and its views, runs release 1.3's
checks there (with the taken spare cells, the drop-in against
`views_1.3/` and the shapes per layer), release 1.4's whole sign-off run
and the DRC runs with seeds 1 to 3, whose windows must hold every new
shape. Next it builds release 1.5 in `build/low_power` from synthesis of
its patched RTL to GDS and views, runs release 1.3's checks there (with
the drop-in against `views_1.4/`) and release 1.5's whole sign-off run.
Next it builds release 1.6 in `build/low_power_fast` at 904.22 ps, runs
the same checks there at that period (with the drop-in against
`views_1.5/`), the sweep of its bench's timed reads and release 1.6's
whole sign-off run. Last it builds release 1.7 in `build/column`, runs
release 1.5's checks there with the column forms of the pin-offset and
four-copy checks and the check of its IR feed points, and release 1.7's
whole sign-off run. It fails if anything fails. Each level's
`*-signoff` target also builds the other level's routed layout that its
`frozen` entry reads. `make eco-views` and `make fast-views` write
release 1.1's and 1.2's views and their manifests into `build/eco/views/`
and `build/fast/views/`, and `make eco-views-commit` and `make
fast-views-commit` copy the text views into `views_1.1/` and `views_1.2/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
in [`tools/README.rst`](tools/README.rst) with their versions, plus
OpenROAD-flow-scripts' ASAP7 platform, KLayout, Verilator, Yosys and
Python 3 with pytest.
