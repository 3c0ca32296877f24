# Enfield-DLS

Enfield-DLS is the downlink MAC scheduler macro of a small-cell baseband
chip. In every 0.5 ms slot it ranks up to 256 UEs on the 18 subbands of a
100 MHz NR carrier by a proportional-fair metric, serves queued HARQ
retransmissions, assigns the subbands with buffer deduction over up to four
passes, and streams the grants to downlink PHY control. It is hardened in
ASAP7 as `enfield_dls`, with nine metric lanes and seven SRAM macros, in
three implementations of one function: release 1.1 at 983.04 MHz (44,183
placed cells) and release 1.2 at 1105.92 MHz (43,459 placed cells), which
drop into the same row of four abutted copies, and release 1.3, the
compact derivative at 983.04 MHz in 79% of the area (44,999 placed cells,
540 of them spare cells), for a chip floorplan that places a narrower
row. Release 1.4 is release 1.3 with the `ALERT` register, made on
release 1.3's routed layout in metal alone on 15 of those spare cells, a
drop-in for release 1.3. Release 1.5 is release 1.4's function with the
clocks of idle SRAMs and idle registers stopped, at 16.1 mW on the
workload against release 1.4's 36.3 mW, implemented again from synthesis
(44,275 placed cells), a drop-in for release 1.4 at the chip's next
base-layer tapeout.

![Routed layout of release 1.5 (R21): SRAMs, cells by unit, spare-cell groups, the register clock gates (magenta) and the SRAM clock gates (red)](runs/r21_layout.png)

Release 1.4's layout is in `runs/r19_layout.png`, release 1.3's in
`runs/r17_layout.png` and release 1.2's in `runs/r15_layout.png`.

## Status

| Release | Function | core_clk | Commit | Sign-off |
|---|---|---|---|---|
| 1.0 | released RTL | 983.04 MHz | f0ab8fc | SIGNOFF PASS (R12, again in R14, R16, R18, R20 and R22) |
| 1.1 | 1.0 with `AVG_SHIFT`, by ECO on 1.0's layout | 983.04 MHz | de83827 | SIGNOFF PASS (R14, again in R16, R18, R20 and R22) |
| 1.2 | 1.1's, implemented again from synthesis | 1105.92 MHz | fdeb837 | SIGNOFF PASS (R16, again in R18, R20 and R22) |
| 1.3 | 1.1's, implemented again in a 162.00 x 108.00 um outline with spare cells | 983.04 MHz | cb16508 | SIGNOFF PASS (R18, again in R20 and R22) |
| 1.4 | 1.3 with `ALERT`, in metal alone on 1.3's layout | 983.04 MHz | f1dc2bd | SIGNOFF PASS (R20, again in R22) |
| 1.5 | 1.4's, with idle SRAMs' and registers' clocks stopped, implemented again from synthesis | 983.04 MHz | 17dbfac | SIGNOFF PASS (R22) |

The tags v1.0 and v1.1 of the development repository are not carried
into this one, so each release is named by its commit.

### Release 1.5, release 1.4's function at less than half the power

**Release 1.5 is commit 17dbfac, a drop-in for release 1.4 at the chip's
next base-layer tapeout.** From a clean checkout of 17dbfac with an empty
build folder, `make signoff` signed off all six releases in 133 minutes
(release 1.0 with 30 checks passed, releases 1.1 and 1.2 with 31 each,
release 1.3 with 30, release 1.4 with 31 and release 1.5 with 30), every
project check passed on all six databases, and release 1.4's DRC runs
with seeds 1 to 3 drew every window that holds a new shape; `signoff run
signoff/enfield_dls_low_power.toml --release` then ended in **SIGNOFF
PASS** with nothing open (R22, `runs/r22_release.rst`). R22 rebuilt the
layouts of R12, R13, R15, R17, R19 and R21 file for file, so the figures
below, from R21, are those of the release. Later commits change only
records and documents. CI (`.ci/run`, 32 steps) passed on a clean clone
of acd450c, whose build is 17dbfac's, in 13.6 minutes, and again on
944c957, the release record, in 15.7 minutes.

Release 1.5 is release 1.4's function, at release 1.4's clock, outline,
pins and pin order, with the clocks of idle SRAMs and idle register
groups stopped. Each SRAM is clocked through a clock gate enabled by its
own chip enable, and 53 register groups that loaded in every cycle are
clocked through gates enabled by their pipeline's valid or load
condition (plan, section 15). It is implemented again from synthesis to
GDS with release 1.3's floorplan, SRAM placement, grid, spare-cell
groups, scan and utilization cap, so it needs new base-layer masks; its
LEF and pin order equal release 1.4's (`views_1.5/`), so it is a drop-in
for release 1.4 at the chip's next base-layer tapeout (integration
notes, section 10). The power change is a third RTL patch,
`low_power/rtl.patch`, applied by `low_power/low_power.mk` to a copy of
release 1.4's patched sources in `build/low_power/src`; the bench, cases
and workload are release 1.4's. The clock-tree step puts each SRAM gate
where the SRAM's own clock buffer stood, under the level setting
`SRAM_CLOCK_GATES`, which is off for releases 1.0 to 1.4 (finding
LP-01). The sign-off configuration is `signoff/enfield_dls_low_power.toml`
(level `enfield_dls_low_power`, with its locked limits), and
`runs/r21_low_power.rst` has the runs.

The figures below come from R21, on the layout that `make low-power-gds
low-power-views` builds from commit acd450c.

| Target | Specification | Release 1.5 | Run |
|---|---|---|---|
| Power on the workload at TT | at most 18.0 mW | 16.08 mW (release 1.4: 36.28 mW); SRAM clock pins 2.07 mW, flops clocked in every cycle 0.89 mW (744 flops), clock tree 1.73 mW | R21 |
| SRAM clock activity | each SRAM's clock rate equal to its chip-enable duty | equal for all seven (0.37% to 24.1% of the cycles) | R21 own check |
| Register clock gates | groups of about 8 flops or more, enables at most about 70% on and about 150 ps of slack at SS, none from an input port | 53 gates over 2,918 flops, enables 0.04% to 29.4% on, enable slack at least +169.3 ps at SS; the grant output register keeps its D-side enable | R21 own check |
| Die area | at most 17,714.7 um2 | 17,496 um2 (162.00 x 108.00 um, release 1.4's outline) | R21 |
| Clock | 983.04 MHz (1017.25 ps) | setup slack +71.4 ps at SS with 5% OCV and the clock-gating checks, TNS 0 | R21 |
| Hold | SS and FF | +38.4 ps at SS, +12.8 ps at FF | R21 |
| Shift mode | 100 MHz | setup +3.35 ns, hold +38.4 ps at SS | R21 |
| core_clk insertion and skew at SS | at most 350 and 80 ps, all sinks | 247.0 and 42.9 ps over 10,364 sinks, the SRAM pins at 222.6 to 229.1 ps | R21 own check |
| Clock slew at TT | at most 60 ps | 28.6 ps | R21 |
| Static IR drop of the macro | at most 1.25% a rail | 0.52% (3.6 mV) | R21 |
| Utilization | release 1.3's cap, 74% | 72.4% | R21 own check |
| SRAM paths (estimates) | setup and hold at SS, hold at FF | +181.8, +105.8 and +17.8 ps | R21 own check |
| Spare cells | release 1.3's groups and rules | release 1.3's 45 groups at the same places, none taken | R21 own check |
| Scan | every register on a chain, core_clk chains within one flop | 10,421 of 10,421 scan flops; 1,479 and 1,480 | R21 own check |
| Drop-in | LEF and pin order as release 1.4's | equal (the check failed on a moved pin) | R21 own check |
| Equivalence | synthesized netlist and the RTL, clock gates as enables | 10,419 registers, 77 outputs and 551 macro inputs proved, both; placed netlist equivalent to the RTL in the project's own job | R21 |
| Function | release 1.4's twelve runs and cases, decision cycles unchanged | 16 of 16, 2,294 cycles; gate simulation 24 of 24 | R21 |
| Coverage and mutants | 90%, 26 of 30, 14 of 20 | 100% lines, 99.7% branches; 28 of 30, 20 of 20 | R21 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS clean | R21 |
| Timing models, four-copy row, reset | within 10 ps; arrayable; 12 four-state runs | 2,808 figures within 10 ps; 3 seams clean; 12 pass | R21 own check |

### Release 1.4, the metal-only ALERT change on release 1.3

**Release 1.4 is commit f1dc2bd, a metal-only drop-in for release 1.3.**
From a clean checkout of f1dc2bd with an empty build folder, `make
signoff` signed off all five releases in 101 minutes (release 1.0 with
30 checks passed, releases 1.1 and 1.2 with 31 each, release 1.3 with
30 and release 1.4 with 31), every project check passed on all five
databases, and the DRC runs with seeds 1 to 3 drew every window that
holds a new shape; `signoff run signoff/enfield_dls_compact_eco.toml
--release` then ended in **SIGNOFF PASS** with nothing open (R20,
`runs/r20_release.rst`). R20 rebuilt the layouts of R12, R13, R15, R17
and R19 file for file, so the figures below, from R19, are those of the
release. Later commits add records and release 1.5, whose flow settings
are off for release 1.4; release 1.4 then rebuilt with a byte-identical
routed DEF and netlist (R22). CI (`.ci/run`, 25 steps) passed on a clean
clone of f1dc2bd in 11.9 minutes, and again on 3be6fac, the first record
after it, in 11.0 minutes.

Release 1.4 adds one read-only register, `ALERT` at 0x0C (interface,
sections 5.2 and 6): bit 0 is set by every overrun strobe and every
dropped retransmission request, and cleared by a ring read of `ALERT` or
a core reset, so software learns from one read whether anything was
lost since its last look. The chip's base-layer masks are made from
release 1.3, so the change is made on release 1.3's routed layout in
metal alone: no cell is added, removed, moved or resized, and M1 and
every mask from V5 up stay as they are. It is a drop-in for release 1.3
(`views_1.4/`, whose LEF and pin order equal `views_1.3/`'s). The RTL
change is a second patch on release 1.1's patched RTL, in
`compact_eco/` with its bench patch, cases (`tests/cases/compact_eco/`),
design description, make targets and the patch on release 1.3's netlist
(`compact_eco/patch.toml`); the sign-off configuration is
`signoff/enfield_dls_compact_eco.toml` (level `enfield_dls_compact_eco`,
with release 1.3's locked limits and release 1.3's routed layout as its
frozen start). The plan's section 14 describes the change as built, and
`runs/r19_metal_eco.rst` has the wiring trials and the runs.

The figures below come from R19, on the layout that commit 20fbccc
builds (`make compact-eco-gds compact-eco-views`) and commit f1dc2bd
rebuilt byte for byte in R20.

| Target | Specification | Release 1.4 | Run |
|---|---|---|---|
| Metal only | no cell added, removed, resized or moved; base layers, clock tree, pins, pin order, outline and V5 to M9 held | 0, 0, 0, 0; every held item unchanged (`frozen`) | R19 |
| Nets rerouted | at most the stage plan's 29 | 29 (14 new, 15 edited in place) | R19 |
| Shapes changed | per layer, by a project script | 310 added and 47 removed, on V1 to M5 alone | R19 own check |
| Spare cells | taken cells drive their nets, unused inputs on their own group's tie | 14 gates of groups r0c4, r0c5, r1c5 and one flop; 346 gates and 89 flops left | R19 own check |
| Clock | 983.04 MHz (1017.25 ps) | setup slack +70.7 ps at SS with 5% OCV, TNS 0; new paths +75.9 ps (`core_rdata[0]`) and +223.4 ps (the flag) | R19 |
| Hold | SS and FF | +38.1 ps at SS, +9.8 ps at FF; new paths at least +85.4 ps at FF | R19 |
| Shift mode | 100 MHz | setup +3.42 ns, hold +38.1 ps at SS | R19 |
| core_clk insertion and skew at SS | at most 350 and 80 ps | 223.3 and 25.2 ps over all 10,363 sinks | R19 own check |
| Static IR drop of the macro | at most 1.25% a rail | 0.84% (5.9 mV) | R19 |
| Utilization | release 1.3's cap, 74% | 72.7% | R19 own check |
| Scan | every register on a chain, chains as in release 1.3 | 10,421 of 10,421 scan flops on release 1.3's eight chains | R19 own check |
| Equivalence | resynthesized release 1.4 netlist and the RTL | 10,418 registers, 77 outputs and 551 macro inputs proved, both ways | R19 |
| Drop-in | LEF and pin order as release 1.3's, port arcs within 1 ps | equal; all 476 arcs within 0.46 ps at SS, TT and FF | R19 own check |
| DRC | every window that holds a new shape drawn | all 628 new shapes in windows drawn by the whole run and seeds 1 to 3, all clean | R19 |
| Routing, LVS | clean | 0 router violations, 0 wiring faults, LVS clean | R19 |
| Function | release 1.1's twelve runs, the new cases grouped in | pass; gate simulation 24 of 24 | R19 |
| Coverage and mutants | 90%, 26 of 30, 14 of 20 | 100% lines, 99.7% branches; 28 of 30, 20 of 20 | R19 |
| Timing models, four-copy row, reset | within 10 ps; arrayable; 12 four-state runs | 2,808 figures within 10 ps; 3 seams clean; 12 pass | R19 own check |
| Power | none | 36.3 mW on the workload at TT, 0.91 mW of it leakage | R19 |

### Release 1.3, the compact derivative at 983.04 MHz

**Release 1.3 is commit cb16508, for the chip floorplan with the compact
row.** From a clean checkout of cb16508 with an empty build folder, `make
signoff` signed off all four releases in 72.9 minutes (release 1.0 with
30 checks passed, releases 1.1 and 1.2 with 31 each, release 1.3 with
30), and every project check passed on all four databases; `signoff run
signoff/enfield_dls_compact.toml --release` then ended in **SIGNOFF
PASS** with nothing open (R18, `runs/r18_release.rst`). R18 rebuilt the
layouts of R12, R13, R15 and R17 file for file, so the figures below,
from R17, are those of the release. The commits up to release 1.4
changed only records, documents and comments for release 1.3, and
release 1.3 rebuilt byte for byte in R20 and R22. CI (`.ci/run`, 23
steps) passed on a clean clone of 20672d6 in 10.3 minutes.

Release 1.3 implements release 1.1's logic again, from synthesis of its
patched RTL to GDS, at release 1.1's clock with release 1.0's constraints,
in a 162.00 x 108.00 um outline (17,496 um2, 79% of release 1.1's die),
for a chip floorplan that needs the row of four below the L2 cluster
narrower: 648 um against 729 um. It is not a drop-in; the chip places
the row again from its LEF (`views_1.3/`). It has its own build folder
(`build/compact`), flow settings (`compact/compact.mk`), outline file
(`compact/outline.tcl`, written by the outline script's strap rule from
the level's netlist), SRAM placement (`compact/macros.tcl`) and sign-off
configuration (`signoff/enfield_dls_compact.toml`, level
`enfield_dls_compact`, with its locked limits). It is the first layout
with spare cells: 45 groups on a grid over the core, mapped in
`views_1.3/spare_cells.csv`. The plan's section 13 describes it as
built, and `runs/r17_compact.rst` has the floorplan trials and the runs.

| Target | Specification | Release 1.3 | Run |
|---|---|---|---|
| Outline | 3:2, at most 17,714.7 um2, width a whole number of M9 pitches | 162.00 x 108.00 um, 17,496 um2 (40 pitches of 4.05 um) | R17 |
| Starting utilization | what the outline script computes, within one point | 68.57% at the floorplan | R17 own check |
| Routed utilization | the level's cap, 74% (plan, section 13.5) | 72.7% | R17 own check |
| Clock | 983.04 MHz (1017.25 ps) | setup slack +70.7 ps at SS with 5% OCV, TNS 0 | R17 |
| Hold | SS and FF | +38.1 ps at SS, +9.9 ps at FF | R17 |
| Shift mode | 100 MHz | setup +3.42 ns, hold +38.1 ps at SS | R17 |
| SRAM paths (estimates, typical view with 10% derate) | as above | setup +165.2 ps at SS; hold +96.0 ps at SS and +15.3 ps at FF | R17 own check |
| core_clk insertion at SS | at most 350 ps | 223.3 ps over all 10,363 sinks, the 90 spare flops included | R17 own check |
| core_clk skew at SS | within 80 ps | 25.2 ps over all sinks | R17 own check |
| Clock slew at TT | at most 60 ps | 27.7 ps | R17 |
| SLVT share | at most 28% | 0% | R17 own check |
| Static IR drop of the macro | at most 1.25% a rail (chip grid 1.25%) | 0.84% (5.9 mV) | R17 |
| Global route | no overflow before detailed routing | no gcell edge over the adjusted capacity; tightest area 80% | R17 |
| Spare cells | groups on a grid, every point within about 15 um, about 1% of the cell area | 45 groups; 14.3 um; 0.99% | R17 own check |
| Scan | every register on the eight chains, core_clk chains within one flop | 10,421 of 10,421 scan flops (the 59 ECO registers and 90 spare flops included); 1,479 to 1,480 and 67 | R17 own check |
| Equivalence | release 1.1's RTL | 10,335 registers and the outputs proved | R17 |
| Decision length | at most 4,000 cycles | 2,294 cycles | R17 bench |
| Views | timing models within 10 ps | 2,808 figures within 10 ps | R17 own check |
| Four copies in a row | arrayable at 162.00 um | 3 seams with no new DRC marker; straps line up | R17 own check |
| Routing | M1 to M7, M8 and M9 for the grid | 0 router violations, DRC and LVS clean | R17 |
| Function | release 1.1's twelve bench runs | pass; gate simulation 24 of 24 | R17 |
| Coverage and mutants | 90%, 26 of 30, 14 of 20 | 100% lines, 99.7% branches; 28 of 30, 20 of 20 | R17 |
| Power | none | 36.3 mW on the workload at TT, 0.91 mW of it leakage (release 1.1: 36.3 mW) | R17 |

### Release 1.2, the speed grade at 1105.92 MHz

**Release 1.2 is commit fdeb837, the release that the chip takes at
1105.92 MHz.** From a clean checkout of fdeb837 with an empty build
folder, `make signoff` signed off all three releases in 60.3 minutes
(release 1.0 with 30 checks passed, releases 1.1 and 1.2 with 31 each),
and every project check passed on all three databases; `signoff run
signoff/enfield_dls_fast.toml --release` then ended in **SIGNOFF PASS**
with nothing open (R16, `runs/r16_release.rst`). R16 rebuilt the layouts
of R12, R13 and R15 file for file, so the figures below, from R15, are
those of the release. Later commits add records, run the landing
script's two proof steps side by side and add release 1.3, whose flow
settings are off for release 1.2: release 1.2 then rebuilt with a
byte-identical routed DEF and netlist (R17).

Release 1.2 implements release 1.1's logic again, from synthesis of its
patched RTL to GDS, at a `core_clk` period of 904.22 ps, in its own build
folder (`build/fast`) with its own constraints
(`constraints/enfield_dls_fast_func.sdc`), flow settings (`fast/fast.mk`)
and sign-off configuration (`signoff/enfield_dls_fast.toml`, level
`enfield_dls_fast`, with the locked limits of the grade). It keeps release
1.1's outline, pins, pin order and M9 supply straps (plan, section 12).
Vt swaps in timing repair closed it with 4.7% SLVT cells, with free
placement and no useful skew, and an M5 and M6 mesh over the
retransmission-queue SRAM keeps the static drop within the macro's 1.25%
share. The figures are from R15 (`runs/r15_speed_grade.rst`).

| Target | Specification | Release 1.2 | Run |
|---|---|---|---|
| Clock | 1105.92 MHz (904.22 ps) | setup slack +43.6 ps at SS with 5% OCV, TNS 0 | R15 |
| Hold | SS and FF | +37.8 ps at SS, +12.3 ps at FF | R15 |
| Shift mode | 100 MHz | setup +3.51 ns, hold +37.8 ps at SS | R15 |
| SRAM paths (estimates, typical view with 10% derate) | as above | setup +88.3 ps at SS; hold +105.9 ps at SS and +16.1 ps at FF | R15 own check |
| core_clk insertion at SS | at most 350 ps | 234.2 ps over all 10,273 sinks | R15 own check |
| core_clk skew at SS | within 80 ps | 40.5 ps over all sinks | R15 own check |
| Clock slew at TT | at most 60 ps | 26.1 ps | R15 |
| SLVT share | at most 28% | 4.7% (2,063 of 43,459; 5.2% at placement) | R15 own check |
| Static IR drop of the macro | at most 1.25% a rail (chip grid 1.25%) | 0.91% (6.4 mV) | R15 |
| Decision length | at most 4,000 cycles | 2,294 cycles | R15 bench |
| Outline | 182.25 x 121.50 um (locked goal) | release 1.1's, 22,143.375 um2; 56.7% routed | R15 |
| Drop-in | release 1.1's ports, pins, pin order, outline, M9 straps | equal (sign-off `frozen` against release 1.1's layout; LEF and pin order against `views_1.1/`) | R15 |
| Scan | every register on the eight chains, core_clk chains within one flop | 10,331 of 10,331 scan flops; 1,466 to 1,467 and 67 | R15 own check |
| Equivalence | release 1.1's RTL | 10,335 registers and the outputs proved | R15 |
| Views | timing models within 10 ps | 2,808 figures within 0.5 ps | R15 own check |
| Four copies in a row | arrayable | 3 seams with no new DRC marker; straps line up | R15 own check |
| Routing | M1 to M7, M8 and M9 for the grid | 0 router violations, DRC and LVS clean | R15 |
| Function | release 1.1's twelve bench runs | pass; gate simulation 24 of 24 | R15 |
| Coverage and mutants | 90%, 26 of 30, 14 of 20 | 100% lines, 99.7% branches; 28 of 30, 20 of 20 | R15 |
| Power | none | 40.7 mW on the workload at TT, 0.94 mW of it leakage (release 1.1: 36.3 mW) | R15 |

### Release 1.1 at 983.04 MHz

**Release 1.1 is commit de83827, the release that the chip takes at
983.04 MHz.** It adds the `AVG_SHIFT` register, which makes the averaging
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

### Release 1.0

**Release 1.0 is commit f0ab8fc and stays buildable.** Its
RTL, testbench and cases are held unchanged by the lock, and `make
signoff` signs it off first, with its own configuration
(`signoff/enfield_dls.toml`), before releases 1.1, 1.2 and 1.3. Its figures are in the
R10 and R12 records, and R14 signed it off again from the same clean
checkout as release 1.1.

## What is open

- Release 1.1: the 59 registers that its ECO added are not on a scan
  chain. Release 1.2 puts every scan flop on a chain, those 59 included.
- All releases: the four flops of the two reset synchronizers that assert
  asynchronously are on no chain, since the kit has no scan flop with an
  asynchronous set or reset; `test_mode` bypasses them.
- No port shows the cycle in which a ring write takes effect, so the rule
  for an `AVG_SHIFT` write at the edge that starts the sweep is covered by
  the model's test and, to within about 1.3 ns, by `test=shift_edge`.
- Two of the 30 drawn mutants survive the sign-off mutant check in every
  release, within its bar; release 1.2 has release 1.1's RTL and bench,
  and the same two survive. `make mutant-proof` and `make
  eco-mutant-proof` prove both equal to the original design over the
  reachable states. The proof of the ring node's write-data capture holds
  in the functional mode only.
- Paths at the SRAM pins, power and IR drop rest on the SRAMs' typical
  view and Liberty power. DRC and LVS see the SRAMs as abstracts only.
- Release 1.2's drop share assumes that the chip grid keeps to 1.25%; the
  chip's grid analysis must be done again for the faster clock. Release
  1.3 has the same split, and the chip's grid analysis must be done again
  for its narrower row.
- Release 1.3: the four reset-synchronizer flops are its only registers
  off the chains, as in every release. Release 1.4 took 15 of its spare
  cells; the groups around `u_regs` (r0c4, r0c5, r1c5) have 5, 2 and 3
  gates left, so a later change there must reach further.
- Release 1.4: the project's own equivalence job (`make equivalence`)
  gave no answer on the patched netlist, so release 1.4's equivalence
  rests on the sign-off `equiv` and `rtl` checks. None of the drawn
  mutants fell in the `ALERT` logic; eight faulty copies of `dls_regs`
  that the bench caught stand in for them. The bench finds the read's
  capture cycle by a timed search, measured at 1017.25 ps alone.
- Release 1.5: the saving on the SRAM clocks (16.4 mW) rests on the
  kit's SRAM model, which charges the same clock energy whether the chip
  enable is high or not; for a compiled SRAM it is an upper estimate. The
  grant FIFO words' enables have the least slack of the new gates
  (+169.3 ps at SS). The chip's grid analysis for the compact row, made
  with release 1.4's current, covers release 1.5's lower current.
- The DRC deck sampled 50 of the die's 247 windows (38 of 187 on release
  1.3's and 1.4's smaller die); for release 1.4 the runs with seeds 1 to
  3 drew every window that holds a new shape of the change, but not the
  rest of the die. Crossings were not searched in the shift mode. Both
  are the sign-off command's own limits.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, listed in `rtl/files.f` |
| `model/` | Python reference model, its tests and the case generator |
| `tb/`, `tests/cases/` | self-checking testbench, SRAM models, generated cases |
| `constraints/` | `func` and `shift` constraints; the grade's `func` file sets the period and reads release 1.0's |
| `flow/`, `tools/` | synthesis, floorplan, grid, scan, placement, tree, routing, GDS, views, ECO stages |
| `eco/` | release 1.1 patches of the RTL and testbench, its design description and make targets |
| `fast/` | release 1.2, the speed grade: its make targets, design description and placement trial |
| `compact/` | release 1.3, the compact derivative: its make targets, outline and SRAM placement |
| `compact_eco/` | release 1.4, the metal-only change: its patches, design description, patch on release 1.3's netlist and make targets |
| `low_power/` | release 1.5: its power patch, design description and make targets |
| `views_1.5/` | committed hand-off views of release 1.5 and its spare-cell map |
| `views_1.4/` | committed hand-off views of release 1.4 and its spare-cell map with the taken cells |
| `views_1.3/` | committed hand-off views of release 1.3 and its spare-cell map |
| `views_1.1/` | committed hand-off views of release 1.1, which the chip takes at 983.04 MHz |
| `views_1.2/` | committed hand-off views of release 1.2, for the chip at 1105.92 MHz |
| `views/` | committed hand-off views of release 1.0 |
| `scripts/` | the project's own checks and the landing script |
| `signoff/` | sign-off configurations of the six releases, locked limits of the four levels, pending list (empty) |
| `runs/` | table of runs, run records, report excerpts, layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, the sign-off command's lock, design, bench, coverage and mutant
checks on releases 1.0 and 1.1 and its lock, design and bench checks on
release 1.2, the proofs of the two surviving mutants on releases 1.0 and
1.1, the flow through placement with its checks (`check-placed`,
`check-floorplan`), `signoff run --early` on the placed design, the
equivalence of the placed netlist with the RTL, the scan shift through
all eight chains and the four-state reset run; and for release 1.2 its
flow through placement, `signoff run --early` on it and the equivalence
of its placed netlist with release 1.1's RTL; and for release 1.3 the
lock, design and bench checks of its configuration, its flow through
placement with the placed-design, floorplan and spare-cell checks,
`signoff run --early` on its placed design and the equivalence of its
placed netlist with release 1.1's RTL; and for release 1.4 its patched
sources and the lock, design and bench checks of its configuration; and
for release 1.5 its patched sources, the lock, design and bench checks of
its configuration, its flow through placement with the placed-design,
floorplan and spare-cell checks, `signoff run --early` on its placed
design and the equivalence of its placed netlist with its RTL.

`make signoff` rebuilds every stage of release 1.0 from RTL to GDS and the
hand-off views, runs the project's checks (clock tree, SRAM paths, SLVT
share, utilization, pin offsets, scan shift on the routed netlist,
four-state reset, timing models, four-copy row) and the whole sign-off run
of release 1.0. It then applies the release 1.1 patches, runs the ECO on
the routed release 1.0 database, the same checks on the ECO database, and
the whole sign-off run of release 1.1. Last it builds release 1.2 in
`build/fast` from synthesis to GDS and views, runs the same checks there
(with every register on a chain, the chains balanced, and the LEF and pin
order against release 1.1's) and release 1.2's whole sign-off run. Then
it builds release 1.3 in `build/compact` from synthesis to GDS and views,
runs the same checks there (with every register on a chain, the chains
balanced, the level's utilization cap and the spare cells) and release
1.3's whole sign-off run. Last it makes release 1.4 on release 1.3's
routed layout in `build/compact_eco` and its views, runs release 1.3's
checks there (with the taken spare cells, the drop-in against
`views_1.3/` and the shapes per layer), release 1.4's whole sign-off run
and the DRC runs with seeds 1 to 3, whose windows must hold every new
shape. Last it builds release 1.5 in `build/low_power` from synthesis of
its patched RTL to GDS and views, runs release 1.3's checks there (with
the drop-in against `views_1.4/`) and release 1.5's whole sign-off run.
It fails if anything fails. `make eco-views` and `make fast-views` write
release 1.1's and 1.2's views and their manifests into `build/eco/views/`
and `build/fast/views/`, and `make eco-views-commit` and `make
fast-views-commit` copy the text views into `views_1.1/` and `views_1.2/`.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
in `tools/README.rst` with their versions, plus OpenROAD-flow-scripts'
ASAP7 platform, KLayout, Verilator, Yosys and Python 3 with pytest.
