..
   ===========================================================================
   r27_column.rst
   Release 1.7: the column macro, to sign-off
   ===========================================================================

=============================
R27 Column macro
=============================

Release 1.7 is release 1.5's function, clock gating and clock in a
108.00 x 162.00 um outline for a column of four copies (plan, section
17). ``make column-gds column-views`` runs every stage in
``build/column``, from synthesis of release 1.5's patched RTL to GDS and
views, in a few minutes on 8 threads. One layout was built, from the
floorplan files of commit ca88556, and its views are in ``views_1.7/``.
Report excerpts are in ``r27_signoff.txt`` and the picture, with the
clock gates marked, in ``r27_layout.png``.

Floorplan
=========

The plan's floorplan section (17.3) was committed before the first
placement. The synthesized netlist is byte-identical to release 1.5's,
since the sources, constraints and synthesis settings are the same. The
SRAM placement of ``column/macros.tcl`` first put the south row at 12.96
um from the west edge, where an M9 strap lay 0.12 um from the pin edge of
``u_thr_mem1``. The grid generator then could not drop that strap's
stacks onto the macro's bars and warned 55 times, and 24 stacks were
dropped at the edge of ``u_bsr_mem1``'s halo. At 13.23 um no strap lies
within 0.3 um of a pin edge and the floorplan has no such warning. That
change was made before the first placement.

With the M9 straps run to the die's north and south edges, the grid
generator made pins of the straps' two ends alone. The level's grid
setting widens each strap's pin to the whole strap, since the chip drops
its V9 cuts between the ends, and the LEF now has 26 ``VDD`` and 27
``VSS`` pins from y = 0 to y = 162 um. The floorplans of releases 1.0,
1.2, 1.3, 1.5 and 1.6 were made again with the changed grid, pin and
outline scripts, and each DEF and pin order file is byte-identical to
the one built before.

Layout
======

The layout met timing at every stage, with no SLVT cell and no useful
skew, and global route left no edge short of tracks.

.. list-table:: Release 1.7 by stage, flow figures at SS
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Notes
   * - Synthesis
     -
     -
     -
     - 38,920 cells (LVT 2,794, RVT 36,126), 10,336 registers, 108 gates
   * - Placement, before timing repair
     - -14.1 ps
     - -36.0 ps
     - +29.3 ps
     -
   * - Placement
     - +44.1 ps
     - 0
     - +29.1 ps
     - 0 SLVT
   * - Clock tree
     - +35.7 ps
     - 0
     - +14.7 ps
     -
   * - Global route
     - +41.5 ps
     - 0
     - +15.0 ps
     - 3 edges over the adjusted capacity, with free tracks; tightest area 84%
   * - Detailed route, fill
     - +46.9 ps
     - 0
     - +11.7 ps
     - 0 router violations
   * - Sign-off
     - +57.1 ps
     - 0
     - +11.4 ps (FF)
     - +39.5 ps hold at SS

The SRAM gates' enables are read after the tree with propagated clocks
(``sram_gate_enables``): +159.8 ps after the tree, +168.0 ps after global
route and +180.6 ps with sign-off's extraction (release 1.5: +240.3 ps).
The register gates' enables have +142.6 ps and the older gates' +222.7
ps there.

The first global-route pass left 2,799 tracks of overflow on 1,833
edges, 449 of them short of tracks (release 1.5: 987 on 829, 45 short),
and the router's passes brought it to 14 edges over the adjusted
capacity and then 3, none short. The tightest area is at (33.1, 62.7)
um, above the mouth of the throughput channel, and M6 carries most of
the excess.

Against release 1.5
===================

``make column-classes column-reference-classes`` gives the path classes
of both levels at every stage. The table below gives the figures of the
issue's list beside release 1.5's sign-off run (R21). Its class rows are
with sign-off's slow-corner extraction (``CLASS_SPEF``).

.. list-table:: Release 1.7 against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.5 (R21)
     - Release 1.7 (R27)
   * - Setup WNS and TNS at SS
     - +71.4 ps, 0
     - +57.1 ps, 0
   * - Hold at SS and FF
     - +38.4 and +12.8 ps
     - +39.5 and +11.4 ps
   * - Ranking
     - +82.0 ps
     - +67.8 ps
   * - Rate read
     - +349.1 ps
     - +281.6 ps
   * - Register read
     - +141.3 ps
     - +135.2 ps
   * - SLVT share
     - 0
     - 0
   * - Hold buffers on functional paths
     - 790
     - 988
   * - Hold buffers on scan paths
     - 2,827
     - 3,298
   * - Setup and electrical repair
     - 2,724
     - 2,465
   * - Port buffers
     - 238
     - 237
   * - ``core_clk`` insertion and skew at SS, all sinks (own check)
     - 247.0 and 42.9 ps
     - 251.5 and 64.7 ps
   * - Clock slew at TT
     - 28.6 ps
     - 28.3 ps
   * - Power on the workload at TT
     - 16.08 mW
     - 15.80 mW
   * - IR drop, fed at the Pad crossings
     - not fed so
     - 0.46% (3.25 mV) ``VDD``, 0.43% (3.02 mV) ``VSS``
   * - IR drop, every M9 pin at the supply
     - 0.52% (3.64 mV)
     - 0.30% (2.08 mV) ``VDD``, 0.39% (2.74 mV) ``VSS``
   * - Placed cells and cell area
     - 44,275, 7,333.0 um2
     - 44,689, 7,325.4 um2
   * - Utilization (own check)
     - 72.4%
     - 72.6%
   * - Wire length
     - 263,217 um
     - 280,722 um
   * - Global-route overflow
     - 0, tightest area 77%
     - 0 (3 edges over the adjusted capacity), tightest area 84%

The wires are 6.7% longer. The lane tiles' cells now have their mean
place at (31.7, 101.1) um, west of the CQI pair, and the sequencer's and
the grant logic's at (68.6, 51.1) and (94.0, 70.4) um, below it, so their
traffic crosses the die's width. The skew over all sinks grew from 42.9 to 64.7 ps, within the 80
ps limit, and sign-off's own skew figure is 40.0 ps. The power fell by
0.28 mW, most of it in the clock-tree buffers.

.. list-table:: Power by part on the workload at TT (mW, ``make column-power-split``)
   :header-rows: 1

   * - Part
     - Release 1.5
     - Release 1.7
   * - SRAM clock pins
     - 2.07
     - 2.07
   * - SRAM loads of the specification
     - 8.30
     - 8.30
   * - SRAM leakage and other pins
     - 0.93
     - 0.93
   * - Flops clocked in every cycle
     - 0.89
     - 0.88
   * - Flops behind clock gates, and the gates
     - 1.12
     - 1.10
   * - Clock-tree buffers
     - 1.73
     - 1.47
   * - Logic and the rest
     - 1.04
     - 1.05
   * - Total
     - 16.08
     - 15.80

Each SRAM's clock pin rises in exactly the share of cycles in which its
chip enable is high, from 0.37% (``u_rtx_mem``) to 24.1% (``u_thr_mem1``)
of the cycles.

Supply
======

The level's ``ir`` check is fed at the 104 ``VDD`` and 108 ``VSS``
crossings of the chip's Pad straps with the M9 straps (``[power]
sources``, written by ``scripts/pad_feeds.py``). ``make column-feeds``
compares them with the routed DEF. It failed, as it should, on a copy of
the configuration with one ``VDD`` point removed ("VDD has 103 sources,
the crossings are 104"). ``make column-ir-default-feed`` judges the same
layout with every M9 pin at the supply, sign-off's default. The M9
straps between the feed points add 1.2 mV on ``VDD`` and 0.3 mV on
``VSS``, about the 1 mV that the plan estimates for a 40.5 um pitch.

Project checks
==============

On the routed database: clock tree (insertion 251.5 ps, skew 64.7 ps
over 10,364 sinks); SRAM paths (setup from and into the SRAMs +374.2 and
+138.4 ps, hold into the SRAMs +108.9 ps at SS and +19.2 ps at FF, all
estimates on the SRAMs' typical view); SLVT 0 of 44,689; utilization
72.6%; spare cells (45 groups, every row point within 14.0 um of a group,
0.99% of the cell area); scan shift through all eight chains, 10,422 of
10,422 registers on a chain, the seven ``core_clk`` chains of 1,479 and
1,480 flops; the twelve four-state reset runs at 1017.25 ps; timing
models (2,808 figures within 10 ps, reset budgets as in the integration
notes, section 12); the feed points.

Column forms of the layout checks
=================================

The floorplan, pin-offset and four-copy checks have column forms
(``--column``, ``ARRAY_COLUMN=1``). On the layout the floorplan check
passed 22 tests, the pin-offset check 10 north and south pairs, and the
four-copy check 3 seams with no marker beyond the single macro's edges
(450 s), 53 of 53 M9 straps meeting and 10 of 10 ring and strobe pins
landing at each seam. ``make column-checks-fail`` ran each on its bad
input, written at run time from the good DEFs, and every one failed with
the message that names the fault:

.. code-block:: text

   ring_in_data[3] at x 64.08:  FAIL ring_band_clear ... ring_in_data[3] at x 64.08 under u_cqi_mem0
   ring_out_data[2] + 0.48 um:  pin_offsets: FAIL, 1 problems
                                pins seam 1: ring_out_data[2] of copy 0 ... does not land on ring_in_data[2] of copy 1
   copy 1 one site east:        array_check: FAIL ... seam 1: the south copy stands 0.054 um off in x
   copy 1 one row north:        array_check: FAIL ... seam 1: the outlines overlap by 0.270 um

Without the options the row forms printed, on the results of every
earlier level, what they printed before the change.

Not checked here
================

The SRAMs are abstracts with one typical timing view, so the SRAM paths
and the worst hold at FF into ``u_bsr_mem0`` (+19.2 ps) are estimates.
The drop leaves out glitches and rests on the specification's SRAM
loads, and it leaves out the chip's Pad straps and V9 cuts, which are
the chip grid's share. The DRC deck sampled 38 of the die's 187 windows.
