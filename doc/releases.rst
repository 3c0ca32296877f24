..
   ===========================================================================
   releases.rst
   Releases of the Enfield-DLS macro, their targets, figures and runs
   ===========================================================================

=====================================
Enfield-DLS releases
=====================================

Enfield-DLS is the downlink MAC scheduler macro of a small-cell baseband
chip, hardened in ASAP7 as ``enfield_dls`` with nine metric lanes and
seven SRAM macros. Eight releases implement its function. Release 1.0 is
the released RTL. Release 1.1 adds the ``AVG_SHIFT`` register by an ECO
on release 1.0's layout, and release 1.2 is the speed grade of release
1.1 at 1105.92 MHz. Release 1.3 is the compact derivative of release 1.1,
and release 1.4 adds the ``ALERT`` register to it in metal alone. Release
1.5 is release 1.4's function with the clocks of idle SRAMs and idle
registers stopped, release 1.6 is release 1.5 at 1105.92 MHz, and
release 1.7 is release 1.5 for a column of four copies. This
datasheet gives for each release its commit, its
sign-off, how it is built and its targets, each with the figure that a
run of the run records measured. The layouts of releases 1.2 to 1.7
are pictured in ``runs/r15_layout.png``, ``runs/r17_layout.png``,
``runs/r19_layout.png``, ``runs/r21_layout.png``,
``runs/r23_layout.png`` and ``runs/r27_layout.png``.

1 Release 1.0
=============

**Release 1.0 is commit f0ab8fc and stays buildable.** Its
RTL, testbench and cases are held unchanged by the lock, and ``make
signoff`` signs it off first, with its own configuration
(``signoff/enfield_dls.toml``), before releases 1.1, 1.2 and 1.3. Its
figures are in the R10 and R12 records, and R14 signed it off again from
the same clean checkout as release 1.1.


2 Release 1.1 at 983.04 MHz
===========================

**Release 1.1 is commit de83827, the release that the chip takes at
983.04 MHz.** It adds the ``AVG_SHIFT`` register, which makes the averaging
window of the throughput update programmable (specification, section
2.9), as a functional ECO on the routed release 1.0 macro (plan, section
11). The ECO added 726 cells and removed 212, and the outline, pins, clock
tree buffers and every other released cell stayed in place. From a clean
checkout of de83827 with an empty build folder, ``make signoff`` signed off
both releases (release 1.0 with 30 checks passed, release 1.1 with 31)
and every project check passed on both databases, and ``signoff run
signoff/enfield_dls_eco.toml --release`` ended in **SIGNOFF PASS** with
nothing open (R14, ``runs/r14_release.rst``). R14 rebuilt the ECO layout of
R13 file for file, so the figures below, from R13, are those of the
release.

The table below gives each target of release 1.1 with its figure and
the run that measured it.

.. list-table:: Targets and figures of release 1.1
   :header-rows: 1
   :widths: 18 27 40 15

   * - Target
     - Specification
     - Release 1.1
     - Run
   * - Clock
     - 983.04 MHz (1017.25 ps)
     - setup slack +45.0 ps at SS with 5% OCV
     - R13
   * - Hold
     - SS and FF
     - +37.7 ps at SS, +11.1 ps at FF
     - R13
   * - SRAM paths (estimates, typical view with 10% derate)
     - as above
     - setup +149.6 ps at SS; hold +89.0 ps at SS and +15.3 ps at FF
     - R13 own check
   * - core_clk insertion at SS
     - at most 350 ps
     - 246.7 ps over all 10,273 sinks
     - R13 own check
   * - core_clk skew at SS
     - within 80 ps
     - 44.5 ps over all sinks
     - R13 own check
   * - Clock slew at TT
     - at most 60 ps
     - 35.1 ps
     - R13
   * - SLVT share
     - at most 28%
     - 0% (LVT 5,968, RVT 38,215)
     - R13 own check
   * - Static IR drop
     - at most 2.5% a rail
     - 1.08%
     - R13
   * - Decision length
     - at most 4,000 cycles
     - 2,294 cycles
     - R13 bench
   * - Outline
     - 182.25 x 121.50 um (locked goal)
     - unchanged, 22,143.375 um2; 57.1% routed
     - R13
   * - ECO size
     - plan, section 11.3
     - 726 cells added, 212 removed, 49 resized, 1,493 nets rerouted
     - R13
   * - Frozen layout
     - ports, pins, pin order, outline, placement, clock tree
     - unchanged but for the listed cells
     - R13
   * - Views
     - LEF and pin order equal release 1.0's
     - equal; timing models within 0.5 ps of the routed macro
     - R13 own check
   * - Four copies in a row
     - arrayable
     - 3 seams with no new DRC marker; straps line up
     - R13 own check
   * - Routing
     - M1 to M7, M8 and M9 for the grid
     - 0 router violations, DRC and LVS clean
     - R13
   * - Function
     - bit-exact to the model
     - 12 bench runs pass (the seven 1.0 cases, five 1.0 tests, two new cases, two new tests); gate simulation 24 of 24
     - R13
   * - Coverage and mutants
     - 90%, 26 of 30, 14 of 20
     - bar met, with the unreachable saturating arm excluded; 28 of 30 and 20 of 20
     - R13
   * - Power
     - none
     - 36.3 mW on the workload at TT
     - R13


3 Release 1.2, the speed grade at 1105.92 MHz
=============================================

**Release 1.2 is commit fdeb837, the release that the chip takes at
1105.92 MHz.** From a clean checkout of fdeb837 with an empty build
folder, ``make signoff`` signed off all three releases in 60.3 minutes
(release 1.0 with 30 checks passed, releases 1.1 and 1.2 with 31 each),
and every project check passed on all three databases; ``signoff run
signoff/enfield_dls_fast.toml --release`` then ended in **SIGNOFF PASS**
with nothing open (R16, ``runs/r16_release.rst``). R16 rebuilt the layouts
of R12, R13 and R15 file for file, so the figures below, from R15, are
those of the release. Later commits add records, run the landing
script's two proof steps side by side and add release 1.3, whose flow
settings are off for release 1.2: release 1.2 then rebuilt with a
byte-identical routed DEF and netlist (R17).

Release 1.2 implements release 1.1's logic again, from synthesis of its
patched RTL to GDS, at a ``core_clk`` period of 904.22 ps, in its own build
folder (``build/fast``) with its own constraints
(``constraints/enfield_dls_fast_func.sdc``), flow settings (``fast/fast.mk``)
and sign-off configuration (``signoff/enfield_dls_fast.toml``, level
``enfield_dls_fast``, with the locked limits of the grade). It keeps release
1.1's outline, pins, pin order and M9 supply straps (plan, section 12).
Vt swaps in timing repair closed it with 4.7% SLVT cells, with free
placement and no useful skew, and an M5 and M6 mesh over the
retransmission-queue SRAM keeps the static drop within the macro's 1.25%
share. The figures are from R15 (``runs/r15_speed_grade.rst``).

The table below gives each target of release 1.2 with its figure and
the run that measured it.

.. list-table:: Targets and figures of release 1.2
   :header-rows: 1
   :widths: 18 27 40 15

   * - Target
     - Specification
     - Release 1.2
     - Run
   * - Clock
     - 1105.92 MHz (904.22 ps)
     - setup slack +43.6 ps at SS with 5% OCV, TNS 0
     - R15
   * - Hold
     - SS and FF
     - +37.8 ps at SS, +12.3 ps at FF
     - R15
   * - Shift mode
     - 100 MHz
     - setup +3.51 ns, hold +37.8 ps at SS
     - R15
   * - SRAM paths (estimates, typical view with 10% derate)
     - as above
     - setup +88.3 ps at SS; hold +105.9 ps at SS and +16.1 ps at FF
     - R15 own check
   * - core_clk insertion at SS
     - at most 350 ps
     - 234.2 ps over all 10,273 sinks
     - R15 own check
   * - core_clk skew at SS
     - within 80 ps
     - 40.5 ps over all sinks
     - R15 own check
   * - Clock slew at TT
     - at most 60 ps
     - 26.1 ps
     - R15
   * - SLVT share
     - at most 28%
     - 4.7% (2,063 of 43,459; 5.2% at placement)
     - R15 own check
   * - Static IR drop of the macro
     - at most 1.25% a rail (chip grid 1.25%)
     - 0.91% (6.4 mV)
     - R15
   * - Decision length
     - at most 4,000 cycles
     - 2,294 cycles
     - R15 bench
   * - Outline
     - 182.25 x 121.50 um (locked goal)
     - release 1.1's, 22,143.375 um2; 56.7% routed
     - R15
   * - Drop-in
     - release 1.1's ports, pins, pin order, outline, M9 straps
     - equal (sign-off ``frozen`` against release 1.1's layout; LEF and pin order against ``views_1.1/``)
     - R15
   * - Scan
     - every register on the eight chains, core_clk chains within one flop
     - 10,331 of 10,331 scan flops; 1,466 to 1,467 and 67
     - R15 own check
   * - Equivalence
     - release 1.1's RTL
     - 10,335 registers and the outputs proved
     - R15
   * - Views
     - timing models within 10 ps
     - 2,808 figures within 0.5 ps
     - R15 own check
   * - Four copies in a row
     - arrayable
     - 3 seams with no new DRC marker; straps line up
     - R15 own check
   * - Routing
     - M1 to M7, M8 and M9 for the grid
     - 0 router violations, DRC and LVS clean
     - R15
   * - Function
     - release 1.1's twelve bench runs
     - pass; gate simulation 24 of 24
     - R15
   * - Coverage and mutants
     - 90%, 26 of 30, 14 of 20
     - 100% lines, 99.7% branches; 28 of 30, 20 of 20
     - R15
   * - Power
     - none
     - 40.7 mW on the workload at TT, 0.94 mW of it leakage (release 1.1: 36.3 mW)
     - R15


4 Release 1.3, the compact derivative at 983.04 MHz
===================================================

**Release 1.3 is commit cb16508, for the chip floorplan with the compact
row.** From a clean checkout of cb16508 with an empty build folder, ``make
signoff`` signed off all four releases in 72.9 minutes (release 1.0 with
30 checks passed, releases 1.1 and 1.2 with 31 each, release 1.3 with
30), and every project check passed on all four databases; ``signoff run
signoff/enfield_dls_compact.toml --release`` then ended in **SIGNOFF
PASS** with nothing open (R18, ``runs/r18_release.rst``). R18 rebuilt the
layouts of R12, R13, R15 and R17 file for file, so the figures below,
from R17, are those of the release. The commits up to release 1.4
changed only records, documents and comments for release 1.3, and
release 1.3 rebuilt byte for byte in R20 and R22. CI (``.ci/run``, 23
steps) passed on a clean clone of 20672d6 in 10.3 minutes.

Release 1.3 implements release 1.1's logic again, from synthesis of its
patched RTL to GDS, at release 1.1's clock with release 1.0's constraints,
in a 162.00 x 108.00 um outline (17,496 um2, 79% of release 1.1's die),
for a chip floorplan that needs the row of four below the L2 cluster
narrower: 648 um against 729 um. It is not a drop-in; the chip places
the row again from its LEF (``views_1.3/``). It has its own build folder
(``build/compact``), flow settings (``compact/compact.mk``), outline file
(``compact/outline.tcl``, written by the outline script's strap rule from
the level's netlist), SRAM placement (``compact/macros.tcl``) and sign-off
configuration (``signoff/enfield_dls_compact.toml``, level
``enfield_dls_compact``, with its locked limits). It is the first layout
with spare cells: 45 groups on a grid over the core, mapped in
``views_1.3/spare_cells.csv``. The plan's section 13 describes it as
built, and ``runs/r17_compact.rst`` has the floorplan trials and the runs.

The table below gives each target of release 1.3 with its figure and
the run that measured it.

.. list-table:: Targets and figures of release 1.3
   :header-rows: 1
   :widths: 18 27 40 15

   * - Target
     - Specification
     - Release 1.3
     - Run
   * - Outline
     - 3:2, at most 17,714.7 um2, width a whole number of M9 pitches
     - 162.00 x 108.00 um, 17,496 um2 (40 pitches of 4.05 um)
     - R17
   * - Starting utilization
     - what the outline script computes, within one point
     - 68.57% at the floorplan
     - R17 own check
   * - Routed utilization
     - the level's cap, 74% (plan, section 13.5)
     - 72.7%
     - R17 own check
   * - Clock
     - 983.04 MHz (1017.25 ps)
     - setup slack +70.7 ps at SS with 5% OCV, TNS 0
     - R17
   * - Hold
     - SS and FF
     - +38.1 ps at SS, +9.9 ps at FF
     - R17
   * - Shift mode
     - 100 MHz
     - setup +3.42 ns, hold +38.1 ps at SS
     - R17
   * - SRAM paths (estimates, typical view with 10% derate)
     - as above
     - setup +165.2 ps at SS; hold +96.0 ps at SS and +15.3 ps at FF
     - R17 own check
   * - core_clk insertion at SS
     - at most 350 ps
     - 223.3 ps over all 10,363 sinks, the 90 spare flops included
     - R17 own check
   * - core_clk skew at SS
     - within 80 ps
     - 25.2 ps over all sinks
     - R17 own check
   * - Clock slew at TT
     - at most 60 ps
     - 27.7 ps
     - R17
   * - SLVT share
     - at most 28%
     - 0%
     - R17 own check
   * - Static IR drop of the macro
     - at most 1.25% a rail (chip grid 1.25%)
     - 0.84% (5.9 mV)
     - R17
   * - Global route
     - no overflow before detailed routing
     - no gcell edge over the adjusted capacity; tightest area 80%
     - R17
   * - Spare cells
     - groups on a grid, every point within about 15 um, about 1% of the cell area
     - 45 groups; 14.3 um; 0.99%
     - R17 own check
   * - Scan
     - every register on the eight chains, core_clk chains within one flop
     - 10,421 of 10,421 scan flops (the 59 ECO registers and 90 spare flops included); 1,479 to 1,480 and 67
     - R17 own check
   * - Equivalence
     - release 1.1's RTL
     - 10,335 registers and the outputs proved
     - R17
   * - Decision length
     - at most 4,000 cycles
     - 2,294 cycles
     - R17 bench
   * - Views
     - timing models within 10 ps
     - 2,808 figures within 10 ps
     - R17 own check
   * - Four copies in a row
     - arrayable at 162.00 um
     - 3 seams with no new DRC marker; straps line up
     - R17 own check
   * - Routing
     - M1 to M7, M8 and M9 for the grid
     - 0 router violations, DRC and LVS clean
     - R17
   * - Function
     - release 1.1's twelve bench runs
     - pass; gate simulation 24 of 24
     - R17
   * - Coverage and mutants
     - 90%, 26 of 30, 14 of 20
     - 100% lines, 99.7% branches; 28 of 30, 20 of 20
     - R17
   * - Power
     - none
     - 36.3 mW on the workload at TT, 0.91 mW of it leakage (release 1.1: 36.3 mW)
     - R17


5 Release 1.4, the metal-only ALERT change on release 1.3
=========================================================

**Release 1.4 is commit f1dc2bd, a metal-only drop-in for release 1.3.**
From a clean checkout of f1dc2bd with an empty build folder, ``make
signoff`` signed off all five releases in 101 minutes (release 1.0 with
30 checks passed, releases 1.1 and 1.2 with 31 each, release 1.3 with
30 and release 1.4 with 31), every project check passed on all five
databases, and the DRC runs with seeds 1 to 3 drew every window that
holds a new shape; ``signoff run signoff/enfield_dls_compact_eco.toml
--release`` then ended in **SIGNOFF PASS** with nothing open (R20,
``runs/r20_release.rst``). R20 rebuilt the layouts of R12, R13, R15, R17
and R19 file for file, so the figures below, from R19, are those of the
release. Later commits add records and release 1.5, whose flow settings
are off for release 1.4; release 1.4 then rebuilt with a byte-identical
routed DEF and netlist (R22). CI (``.ci/run``, 25 steps) passed on a clean
clone of f1dc2bd in 11.9 minutes, and again on 3be6fac, the first record
after it, in 11.0 minutes.

Release 1.4 adds one read-only register, ``ALERT`` at 0x0C (interface,
sections 5.2 and 6): bit 0 is set by every overrun strobe and every
dropped retransmission request, and cleared by a ring read of ``ALERT`` or
a core reset, so software learns from one read whether anything was
lost since its last look. The chip's base-layer masks are made from
release 1.3, so the change is made on release 1.3's routed layout in
metal alone: no cell is added, removed, moved or resized, and M1 and
every mask from V5 up stay as they are. It is a drop-in for release 1.3
(``views_1.4/``, whose LEF and pin order equal ``views_1.3/``'s). The RTL
change is a second patch on release 1.1's patched RTL, in
``compact_eco/`` with its bench patch, cases (``tests/cases/compact_eco/``),
design description, make targets and the patch on release 1.3's netlist
(``compact_eco/patch.toml``); the sign-off configuration is
``signoff/enfield_dls_compact_eco.toml`` (level ``enfield_dls_compact_eco``,
with release 1.3's locked limits and release 1.3's routed layout as its
frozen start). The plan's section 14 describes the change as built, and
``runs/r19_metal_eco.rst`` has the wiring trials and the runs.

The figures below come from R19, on the layout that commit 20fbccc
builds (``make compact-eco-gds compact-eco-views``) and commit f1dc2bd
rebuilt byte for byte in R20.

.. list-table:: Targets and figures of release 1.4
   :header-rows: 1
   :widths: 18 27 40 15

   * - Target
     - Specification
     - Release 1.4
     - Run
   * - Metal only
     - no cell added, removed, resized or moved; base layers, clock tree, pins, pin order, outline and V5 to M9 held
     - 0, 0, 0, 0; every held item unchanged (``frozen``)
     - R19
   * - Nets rerouted
     - at most the stage plan's 29
     - 29 (14 new, 15 edited in place)
     - R19
   * - Shapes changed
     - per layer, by a project script
     - 310 added and 47 removed, on V1 to M5 alone
     - R19 own check
   * - Spare cells
     - taken cells drive their nets, unused inputs on their own group's tie
     - 14 gates of groups r0c4, r0c5, r1c5 and one flop; 346 gates and 89 flops left
     - R19 own check
   * - Clock
     - 983.04 MHz (1017.25 ps)
     - setup slack +70.7 ps at SS with 5% OCV, TNS 0; new paths +75.9 ps (``core_rdata[0]``) and +223.4 ps (the flag)
     - R19
   * - Hold
     - SS and FF
     - +38.1 ps at SS, +9.8 ps at FF; new paths at least +85.4 ps at FF
     - R19
   * - Shift mode
     - 100 MHz
     - setup +3.42 ns, hold +38.1 ps at SS
     - R19
   * - core_clk insertion and skew at SS
     - at most 350 and 80 ps
     - 223.3 and 25.2 ps over all 10,363 sinks
     - R19 own check
   * - Static IR drop of the macro
     - at most 1.25% a rail
     - 0.84% (5.9 mV)
     - R19
   * - Utilization
     - release 1.3's cap, 74%
     - 72.7%
     - R19 own check
   * - Scan
     - every register on a chain, chains as in release 1.3
     - 10,421 of 10,421 scan flops on release 1.3's eight chains
     - R19 own check
   * - Equivalence
     - resynthesized release 1.4 netlist and the RTL
     - 10,418 registers, 77 outputs and 551 macro inputs proved, both ways
     - R19
   * - Drop-in
     - LEF and pin order as release 1.3's, port arcs within 1 ps
     - equal; all 476 arcs within 0.46 ps at SS, TT and FF
     - R19 own check
   * - DRC
     - every window that holds a new shape drawn
     - all 628 new shapes in windows drawn by the whole run and seeds 1 to 3, all clean
     - R19
   * - Routing, LVS
     - clean
     - 0 router violations, 0 wiring faults, LVS clean
     - R19
   * - Function
     - release 1.1's twelve runs, the new cases grouped in
     - pass; gate simulation 24 of 24
     - R19
   * - Coverage and mutants
     - 90%, 26 of 30, 14 of 20
     - 100% lines, 99.7% branches; 28 of 30, 20 of 20
     - R19
   * - Timing models, four-copy row, reset
     - within 10 ps; arrayable; 12 four-state runs
     - 2,808 figures within 10 ps; 3 seams clean; 12 pass
     - R19 own check
   * - Power
     - none
     - 36.3 mW on the workload at TT, 0.91 mW of it leakage
     - R19


6 Release 1.5, release 1.4's function at less than half the power
=================================================================

**Release 1.5 is commit 17dbfac, a drop-in for release 1.4 at the chip's
next base-layer tapeout.** From a clean checkout of 17dbfac with an empty
build folder, ``make signoff`` signed off all six releases in 133 minutes
(release 1.0 with 30 checks passed, releases 1.1 and 1.2 with 31 each,
release 1.3 with 30, release 1.4 with 31 and release 1.5 with 30), every
project check passed on all six databases, and release 1.4's DRC runs
with seeds 1 to 3 drew every window that holds a new shape; ``signoff run
signoff/enfield_dls_low_power.toml --release`` then ended in **SIGNOFF
PASS** with nothing open (R22, ``runs/r22_release.rst``). R22 rebuilt the
layouts of R12, R13, R15, R17, R19 and R21 file for file, so the figures
below, from R21, are those of the release. Later commits change only
records and documents. CI (``.ci/run``, 32 steps) passed on a clean clone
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
LEF and pin order equal release 1.4's (``views_1.5/``), so it is a drop-in
for release 1.4 at the chip's next base-layer tapeout (integration
notes, section 10). The power change is a third RTL patch,
``low_power/rtl.patch``, applied by ``low_power/low_power.mk`` to a copy of
release 1.4's patched sources in ``build/low_power/src``; the bench, cases
and workload are release 1.4's. The clock-tree step puts each SRAM gate
where the SRAM's own clock buffer stood, under the level setting
``SRAM_CLOCK_GATES``, which is off for releases 1.0 to 1.4 (finding
LP-01). The sign-off configuration is ``signoff/enfield_dls_low_power.toml``
(level ``enfield_dls_low_power``, with its locked limits), and
``runs/r21_low_power.rst`` has the runs.

The figures below come from R21, on the layout that ``make low-power-gds
low-power-views`` builds from commit acd450c.

.. list-table:: Targets and figures of release 1.5
   :header-rows: 1
   :widths: 18 27 40 15

   * - Target
     - Specification
     - Release 1.5
     - Run
   * - Power on the workload at TT
     - at most 18.0 mW
     - 16.08 mW (release 1.4: 36.28 mW); SRAM clock pins 2.07 mW, flops clocked in every cycle 0.89 mW (744 flops), clock tree 1.73 mW
     - R21
   * - SRAM clock activity
     - each SRAM's clock rate equal to its chip-enable duty
     - equal for all seven (0.37% to 24.1% of the cycles)
     - R21 own check
   * - Register clock gates
     - groups of about 8 flops or more, enables at most about 70% on and about 150 ps of slack at SS, none from an input port
     - 53 gates over 2,918 flops, enables 0.04% to 29.4% on, enable slack at least +169.3 ps at SS; the grant output register keeps its D-side enable
     - R21 own check
   * - Die area
     - at most 17,714.7 um2
     - 17,496 um2 (162.00 x 108.00 um, release 1.4's outline)
     - R21
   * - Clock
     - 983.04 MHz (1017.25 ps)
     - setup slack +71.4 ps at SS with 5% OCV and the clock-gating checks, TNS 0
     - R21
   * - Hold
     - SS and FF
     - +38.4 ps at SS, +12.8 ps at FF
     - R21
   * - Shift mode
     - 100 MHz
     - setup +3.35 ns, hold +38.4 ps at SS
     - R21
   * - core_clk insertion and skew at SS
     - at most 350 and 80 ps, all sinks
     - 247.0 and 42.9 ps over 10,364 sinks, the SRAM pins at 222.6 to 229.1 ps
     - R21 own check
   * - Clock slew at TT
     - at most 60 ps
     - 28.6 ps
     - R21
   * - Static IR drop of the macro
     - at most 1.25% a rail
     - 0.52% (3.6 mV)
     - R21
   * - Utilization
     - release 1.3's cap, 74%
     - 72.4%
     - R21 own check
   * - SRAM paths (estimates)
     - setup and hold at SS, hold at FF
     - +181.8, +105.8 and +17.8 ps
     - R21 own check
   * - Spare cells
     - release 1.3's groups and rules
     - release 1.3's 45 groups at the same places, none taken
     - R21 own check
   * - Scan
     - every register on a chain, core_clk chains within one flop
     - 10,422 of 10,422 scan flops; 1,479 and 1,480
     - R21 own check
   * - Drop-in
     - LEF and pin order as release 1.4's
     - equal (the check failed on a moved pin)
     - R21 own check
   * - Equivalence
     - synthesized netlist and the RTL, clock gates as enables
     - 10,419 registers, 77 outputs and 551 macro inputs proved, both; placed netlist equivalent to the RTL in the project's own job
     - R21
   * - Function
     - release 1.4's twelve runs and cases, decision cycles unchanged
     - 16 of 16, 2,294 cycles; gate simulation 24 of 24
     - R21
   * - Coverage and mutants
     - 90%, 26 of 30, 14 of 20
     - 100% lines, 99.7% branches; 28 of 30, 20 of 20
     - R21
   * - Routing, DRC, LVS
     - clean
     - 0 router violations, DRC and LVS clean
     - R21
   * - Timing models, four-copy row, reset
     - within 10 ps; arrayable; 12 four-state runs
     - 2,808 figures within 10 ps; 3 seams clean; 12 pass
     - R21 own check

7 Release 1.6, release 1.5 at 1105.92 MHz
=========================================

Release 1.6 is release 1.5's function and clock gating, implemented
again from synthesis to GDS at a ``core_clk`` period of 904.22 ps in
release 1.5's outline, with release 1.5's signal and supply pins and pin
order, for the compact row of the chip variant whose ``core_clk`` runs at
1105.92 MHz (plan, section 16). Its LEF differs from release 1.5's only
in its obstructions, so the compact row of either chip variant takes
either grade. The RTL is release 1.5's; the level is
``enfield_dls_low_power_fast`` in ``low_power_fast/``, with release 1.5's
settings, release 1.2's period, functional constraints and SLVT repair,
and ``KEEP_TEST_MODE_BUFFER``. Its views are in ``views_1.6/``, and
``runs/r23_low_power_fast.rst`` has the runs.

Release 1.6 is commit 6f45dea, and it is signed off. Its bench is
release 1.5's with the level's patch ``low_power_fast/tb.patch``, which
counts a timed ``ALERT`` read from the request edge rather than from the
ring header. The locked bench's ``meet`` case had failed at 904.22 ps,
because its phase window was set for 1017.25 ps (plan, sections 16.5 and
16.6; R25). With the level's bench, ``signoff run
signoff/enfield_dls_low_power_fast.toml`` ends in **SIGNOFF PASS** on
R23's unchanged layout (R25). From a clean checkout of 6f45dea with an
empty build folder, ``make signoff`` rebuilt it with releases 1.0 to 1.5,
and its layout equals R23's file for file. Its sign-off there and the
``--release`` run both ended in SIGNOFF PASS (R26,
``runs/r26_release.rst``).

The figures below come from R23, on the second layout, which ``make
low-power-fast-gds low-power-fast-views`` builds from commit fd97dc6, and
the function figures from R25, with the level's bench on the same
layout.

.. list-table:: Targets and figures of release 1.6
   :header-rows: 1
   :widths: 18 27 40 15

   * - Target
     - Specification
     - Release 1.6
     - Run
   * - Clock
     - 1105.92 MHz (904.22 ps)
     - setup slack +43.6 ps at SS with 5% OCV and the clock-gating checks, TNS 0
     - R23
   * - Hold
     - SS and FF
     - +36.1 ps at SS, +8.1 ps at FF
     - R23
   * - Shift mode
     - 100 MHz
     - setup +3.52 ns, hold +36.1 ps at SS
     - R23
   * - Power on the workload at TT
     - at most 20.0 mW
     - 17.73 mW (release 1.5: 16.08 mW at 983.04 MHz; release 1.2: 40.71 mW)
     - R23
   * - Die area
     - pinned to release 1.5's 17,496 um2
     - 17,496 um2 (162.00 x 108.00 um)
     - R23
   * - Drop-in
     - outline, signal and supply pins, pin order as release 1.5's
     - equal (``frozen`` against release 1.5's layout; LEF and pin order against ``views_1.5/``, a check that failed on a moved pin)
     - R23
   * - Path classes
     - every class met
     - met at every stage after the placement's timing repair; lane stage 5 to 6 the least (+43.5 ps with sign-off's extraction)
     - R23 own check
   * - SRAM gates' enables
     - met after the tree
     - +94.6 ps after the tree, +160.6 ps with sign-off's extraction
     - R23 own check
   * - SLVT share
     - at most 28%
     - 3.5% (1,527 of 43,963; 5.0% at placement)
     - R23 own check
   * - Port registers
     - within 5% of the period of their mean arrival (45.2 ps)
     - within 11.4 ps at SS
     - R23
   * - core_clk insertion and skew at SS
     - at most 350 and 80 ps, all sinks
     - 234.9 and 48.6 ps over 10,364 sinks
     - R23 own check
   * - Clock slew at TT
     - at most 60 ps
     - 27.2 ps
     - R23
   * - Static IR drop of the macro
     - at most 1.25% a rail
     - 0.45% (3.2 mV)
     - R23
   * - Utilization
     - release 1.3's cap, 74%
     - 72.1%
     - R23 own check
   * - SRAM paths (estimates)
     - setup and hold at SS, hold at FF
     - +57.6, +93.3 and +7.3 ps
     - R23 own check
   * - SRAM clock activity
     - each SRAM's clock rate equal to its chip-enable duty
     - equal for all seven (0.35% to 23.2% of the cycles)
     - R23 own check
   * - Spare cells
     - release 1.3's groups and rules
     - release 1.3's 45 groups at the same places, none taken
     - R23 own check
   * - Scan
     - every register on a chain, core_clk chains within one flop
     - 10,422 of 10,422 scan flops; 1,479 and 1,480
     - R23 own check
   * - Equivalence
     - synthesized netlist and the RTL, clock gates as enables
     - 10,422 registers, 77 outputs and 551 macro inputs proved, both
     - R23
   * - Function
     - release 1.4's twelve runs and cases at 904.22 ps, with the level's bench; decision at most 4,000 cycles
     - 16 of 16 items; 2,294 cycles; gate simulation 24 of 24
     - R25
   * - Coverage and mutants
     - 90%, 26 of 30, 14 of 20
     - 100% of lines, 99.7% of branches; 28 of 30, 20 of 20
     - R25
   * - Timed reads over periods
     - the ``meet`` case at 850 to 1100 ps; the faulty copies of ``dls_regs`` at the locked bench's words
     - passes at all 30 periods with offset 32; all eight copies fail as with the locked bench at 1017.25 ps
     - R25 own check
   * - Routing, DRC, LVS
     - clean
     - 0 router violations, DRC and LVS clean
     - R23
   * - Timing models, four-copy row, reset
     - within 10 ps; arrayable; 12 four-state runs at 904.22 ps
     - 2,808 figures within 10 ps; 3 seams clean; 12 pass
     - R23 own check

8 Release 1.7, the column macro
===============================

Release 1.7 is release 1.5's function, clock gating and clock (983.04
MHz), implemented again from synthesis to GDS in a 108.00 x 162.00 um
outline for a chip that stacks four copies in one column, with the L2
cluster to the west and the downlink PHY control to the east (plan,
section 17). Ingest, clocks and resets enter on the west edge, grant and
test leave on the east edge, and the ring and the strobe enter on the
north edge and leave on the south edge at the same x. It is not a
drop-in for any earlier release. The chip feeds it from Pad straps
across the column, joined to its M9 straps through V9 (integration
notes, section 12). The RTL is release 1.5's and the bench release
1.6's. The level is ``enfield_dls_column`` in ``column/``, with release
1.5's settings and its own outline, SRAM placement, pin plan and grid.
Its views are in ``views_1.7/``, and ``runs/r27_column.rst`` has the run.

Release 1.7 is commit a743949, and it is signed off. It met every target
on its first layout, built from the floorplan files of commit ca88556,
and ``signoff run signoff/enfield_dls_column.toml`` ends in **SIGNOFF
PASS** on it (R27). From a clean checkout of a743949 with an empty build
folder, ``make signoff`` rebuilt it with releases 1.0 to 1.6 in 195
minutes, and its layout equals R27's file for file. Its sign-off there
and the ``--release`` run both ended in SIGNOFF PASS (R28,
``runs/r28_release.rst``). The table gives its targets and figures.

.. list-table:: Targets and figures of release 1.7
   :header-rows: 1
   :widths: 18 27 40 15

   * - Target
     - Specification
     - Release 1.7
     - Run
   * - Clock
     - 983.04 MHz (1017.25 ps)
     - setup slack +57.1 ps at SS with 5% OCV and the clock-gating checks, TNS 0
     - R27
   * - Hold
     - SS and FF
     - +39.5 ps at SS, +11.4 ps at FF
     - R27
   * - Shift mode
     - 100 MHz
     - setup +3.46 ns, hold +39.5 ps at SS
     - R27
   * - Power on the workload at TT
     - at most 18.0 mW
     - 15.80 mW (release 1.5: 16.08 mW)
     - R27
   * - Outline
     - 108.00 x 162.00 um, 17,496 um2
     - 108.00 x 162.00 um, 17,496 um2
     - R27
   * - Pin bands
     - every band free of SRAM halos; ring and strobe at the same x north and south, clear of the SRAMs
     - west 64.32, east 40.32, north and south 4.32 um long, 12.77, 4.99, 46.07 and 3.72 um from the nearest halo
     - R27 own check
   * - Path classes
     - ranking, rate read and register read against release 1.5's
     - +67.8, +281.6 and +135.2 ps with sign-off's extraction (release 1.5: +82.0, +349.1 and +141.3 ps)
     - R27 own check
   * - SRAM gates' enables
     - met after the tree
     - +159.8 ps after the tree, +180.6 ps with sign-off's extraction
     - R27 own check
   * - SLVT share
     - at most 28%
     - 0
     - R27 own check
   * - Port registers
     - within 5% of the period of their mean arrival (50.9 ps)
     - within 19.4 ps at SS
     - R27
   * - core_clk insertion and skew at SS
     - at most 350 and 80 ps, all sinks
     - 251.5 and 64.7 ps over 10,364 sinks
     - R27 own check
   * - Clock slew at TT
     - at most 60 ps
     - 28.3 ps
     - R27
   * - Static IR drop of the macro
     - at most 1.25% a rail, fed at the Pad crossings
     - 0.46% (3.25 mV) on ``VDD``, 0.43% (3.02 mV) on ``VSS``; 0.30% and 0.39% with every M9 pin at the supply
     - R27
   * - Utilization
     - release 1.3's cap, 74%
     - 72.6%
     - R27 own check
   * - SRAM paths (estimates)
     - setup and hold at SS, hold at FF
     - +138.4, +108.9 and +19.2 ps
     - R27 own check
   * - SRAM clock activity
     - each SRAM's clock rate equal to its chip-enable duty
     - equal for all seven (0.37% to 24.1% of the cycles)
     - R27 own check
   * - Spare cells
     - release 1.3's rules
     - 45 groups, every row point within 14.0 um of one, 0.99% of the cell area, none taken
     - R27 own check
   * - Scan
     - every register on a chain, core_clk chains within one flop
     - 10,422 of 10,422 scan flops; 1,479 and 1,480
     - R27 own check
   * - Equivalence
     - synthesized netlist and the RTL, clock gates as enables
     - 10,427 registers, 77 outputs and 551 macro inputs proved, both
     - R27
   * - Function
     - release 1.5's twelve runs and cases at 1017.25 ps, with release 1.6's bench; decision at most 4,000 cycles
     - 16 of 16 items; 2,294 cycles; gate simulation 24 of 24
     - R27
   * - Coverage and mutants
     - 90%, 26 of 30, 14 of 20
     - 100% of lines, 99.7% of branches; 28 of 30, 20 of 20
     - R27
   * - Routing, DRC, LVS
     - clean
     - 0 router violations, DRC and LVS clean
     - R27
   * - Four-copy column
     - copies abutted north to south: seams clean, M9 straps meeting, south outputs on north inputs
     - 3 seams with no new marker, 53 of 53 straps and 10 of 10 pins at each
     - R27 own check
   * - Timing models, reset
     - within 10 ps; 12 four-state runs at 1017.25 ps
     - 2,808 figures within 10 ps; 12 pass
     - R27 own check
