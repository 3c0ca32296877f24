..
   ===========================================================================
   r15_speed_grade.rst
   Release 1.2: the speed grade at 1105.92 MHz, from synthesis to sign-off
   ===========================================================================

=============================================
R15 Speed grade at 1105.92 MHz
=============================================

The grade implements release 1.1's logic again at a ``core_clk`` period of
904.22 ps (plan, section 12). ``make fast-gds fast-views THREADS=8`` ran
every stage in ``build/fast`` from synthesis of the patched RTL to GDS and
views: about two and a half minutes on 8 threads. Two whole sign-off runs
and one run of the timing, power and drop groups judged the layouts. The
layout of commit c96a1ad is the one whose views are in ``views_1.2/``; a
rebuild from the committed flow gave the same routed DEF, byte for byte.
Report excerpts are in ``r15_signoff.txt`` and the picture in
``r15_layout.png``.

Releases 1.0 and 1.1 unchanged
==============================

The grade's constraints, settings and scripts were added first. Release
1.0 was then rebuilt from synthesis to views and release 1.1's ECO on it:
the routed DEF and netlist of release 1.0, its LEF, Liberty, SDC views
and pin order, and release 1.1's routed DEF all equal the builds of R14
byte for byte (finding SG-05).

Stages of the grade
===================

Figures are the flow's own, at SS with 5% OCV; the last row is the
sign-off run's.

.. list-table:: Grade by stage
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
     - 40,198 cells (LVT 6,815, RVT 33,383), 10,335 registers
   * - Placement, before repair
     - -267.2 ps
     - -158.5 ns
     - +25.9 ps
     - candidate-list loop of lane 4 worst
   * - Placement
     - +28.3 ps
     - 0
     - +25.9 ps
     - 2,049 SLVT, 5.2% of 39,777 logic cells
   * - Clock tree
     - +29.2 ps
     - 0
     - +14.9 ps
     - SS and FF after hold repair
   * - Global route
     - +28.4 ps
     - 0
     - +15.0 ps
     - no overflow
   * - Detailed route, fill
     - +35.0 ps
     - 0
     - +12.7 ps
     - 0 router violations
   * - Sign-off
     - +43.6 ps
     - 0
     - +12.3 ps (FF)
     - +37.8 ps hold at SS

The ECO stage on the routed database (``make fast-eco``) read the
extracted timing, found setup at +35.0 ps and hold at +12.7 ps, and left
the database as it was.

The SLVT share that the failing paths need at placement is 5.2% (finding
SG-03): repair met the period there with 2,049 SLVT cells, against the
28% cap. The routed grade has 2,063 SLVT cells, 4.7% of 43,459.

Paths by class
==============

``make fast-classes`` gives the worst setup slack of each class that the
plan names, at SS (ps). The stage figures are the flow's own; the final
one uses the flow's extraction.

.. list-table:: Worst setup slack by class (ps)
   :header-rows: 1

   * - Class
     - Placement
     - Global route
     - Final
   * - Lane ``s5`` to ``s6``
     - +32.6
     - +36.6
     - +44.9
   * - Lane ``s6`` to ``s7``
     - +57.2
     - +48.8
     - +59.4
   * - Candidate-list loop
     - +53.7
     - +41.5
     - +57.7
   * - Reciprocal
     - +65.7
     - +74.2
     - +89.4
   * - Sequencer ranking (``compare_metric`` to ``ahead``)
     - +28.3
     - +28.4
     - +35.0
   * - Sequencer rate read (``first_step_cqi`` to ``first_rate``)
     - +257.8
     - +232.8
     - +221.0
   * - Register read multiplexer (``access_addr`` to ``core_rdata``)
     - +133.5
     - +63.4
     - +74.2
   * - Average adder (into ``average``)
     - +82.6
     - +75.5
     - +84.6
   * - ``grant_tready`` to the grant buffer
     - +99.0
     - +47.7
     - +53.3
   * - Other inputs, outputs
     - +99.0, +103.9
     - +47.4, +103.7
     - +53.3, +112.3

The plan expected the lane stages and the average adder to miss by 40 to
70 ps and ``grant_tready`` by about 22 ps at this period. With synthesis
at the new period and SLVT in repair, none failed at any stage, so no
useful skew and no buffering beyond repair's were needed, and the clock
tree and the port budgets' mean arrival are the tree builder's own.

Placement trial: the sequencer grouped
======================================

Free placement is the baseline (finding SG-02). The trial held all 7,777
cells of ``u_sequencer`` in an inclusive region from (60, 2) to (136, 48)
um, south of the tiles beside the grant logic, at about 60% density
(``fast/sequencer_group.tcl``, given to ``flow/place.tcl`` by
``PLACE_GROUPS``). Free placement spreads them over x 92 to 158 um and y 10
to 98 um. Both placements ran on the flow of commit 2242575, before the
SRAM mesh.

.. list-table:: Worst setup slack at placement, SS (ps)
   :header-rows: 1

   * - Paths
     - Free
     - Sequencer grouped
   * - Ranking (``compare_metric`` to ``ahead``)
     - +28.4
     - +51.2
   * - Rate read (``first_step_cqi`` to ``first_rate``)
     - +258.6
     - +308.5
   * - Register read multiplexer (``access_addr`` to ``core_rdata``)
     - +135.3
     - +93.8
   * - Lane ``s5`` to ``s6``, ``s6`` to ``s7``
     - +32.1, +55.2
     - +27.2, +39.1
   * - ``grant_tready``
     - +96.5
     - +46.4
   * - Whole macro
     - +28.4
     - +27.2

The grouping improves the ranking and the rate read but costs the
register read multiplexer 41.5 ps, ``grant_tready`` 50 ps and the lane
stages 5 to 16 ps, so it fails the rule of keeping a grouping only if all
three paths improve. No grouping is used.

Grid and static drop
====================

The grade's limit is 1.25% a rail (finding SG-01).

.. list-table:: Static drop of the grade, sign-off, workload at TT
   :header-rows: 1

   * - Grid
     - Drop
     - Worst node
   * - Release 1.1's grid
     - 1.22% (8.5 mV)
     - ``u_rtx_mem`` (fakeram7_64x28), VDD; cells at most 0.49%
   * - With the M5 and M6 mesh over ``u_rtx_mem``
     - 0.91% (6.4 mV)
     - ``u_rtx_mem``, VDD; VSS 6.2 mV

The retransmission-queue SRAM takes 3.4 mW on the workload (Liberty) and
is crossed by four M9 straps of each net, so 32 via stacks a net feed its
eight M4 bars. The fixes were judged at the floorplan with an analysis of
the floorplan database in which only the SRAMs draw current, at the
powers that the sign-off run gave them and with its via resistances (a
scratch session, not part of the flow):

.. list-table:: Drop at the retransmission-queue SRAM from the SRAMs' own power (mV)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Outcome
   * - Release 1.1's grid
     - 5.7
     - 5.7
     - baseline
   * - Three cuts across each SRAM stack
     - 7.5
     -
     - ``pdngen`` could not fit the stacks where an M9 strap overlaps the
       macro's edge and dropped them (PDN-0195)
   * - Three cuts, macro moved 0.41 um west or 1.62 um east so that
       seven straps fit
     - 4.4 or 6.9
     - 7.0 or 4.4
     - the net left with three straps gets worse
   * - M5 straps under the M9 straps
     -
     -
     - ``pdngen`` joins no strap to one that runs parallel above it, so
       every SRAM was cut off from the grid (PSM-0069)
   * - M5 and M6 mesh over the SRAM, stacks kept
     - 3.8
     - 3.6
     - kept (``PDN_SRAM_MESH``)

The mesh's M5 straps (0.12 um at 1.014 um) cross the bars between the M9
straps and its M6 straps (0.16 um at 1.536 um) join them to the M9
straps. The M9 and M8 straps and the supply pins are unchanged, and the
four-copy strap check passed. Routing stayed clean over the macro.

Sign-off
========

The whole sign-off run on the layout with the mesh passed 29 checks and
failed two:

- ``frozen``: the configuration also held the M9 layer to release 1.1's,
  and the mesh's stacks add V8 cuts under two M9 straps. The supply straps
  are pins, which ``pins`` holds shape for shape, and ``make
  fast-views-same`` compares them in the LEF, so the layer item was
  dropped. ``--only frozen`` then passed on the same layout.
- ``record``: ``runs/signoff.csv`` had no row for ``enfield_dls_fast``.
  The release run writes them.

.. list-table:: Release 1.1 and release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1 (R13)
     - Release 1.2 (R15)
     - Limit
   * - Period
     - 1017.25 ps
     - 904.22 ps
     -
   * - Setup slack, SS
     - +45.0 ps
     - +43.6 ps
     - 0
   * - TNS
     - 0
     - 0
     -
   * - Hold slack, SS and FF
     - +37.7 and +11.1 ps
     - +37.8 and +12.3 ps
     - 0
   * - Shift mode, SS
     - setup +3.41 ns, hold +37.7 ps
     - setup +3.51 ns, hold +37.8 ps
     - 0
   * - SLVT share
     - 0%
     - 4.7% (2,063 cells)
     - 28%
   * - Placed cells
     - 44,183
     - 43,459
     -
   * - Utilization, routed
     - 57.1%
     - 56.7%
     - 65%
   * - ``core_clk`` insertion and skew, SS (own check, all sinks)
     - 246.7 and 44.5 ps, 10,273 sinks
     - 234.2 and 40.5 ps, 10,273 sinks
     - 350 and 80 ps
   * - Clock slew, TT
     - 35.1 ps
     - 26.1 ps
     - 60 ps
   * - Static IR drop
     - 1.08%
     - 0.91%
     - 2.5% and 1.25%
   * - Power on the workload, TT
     - 36.3 mW
     - 40.7 mW
     -
   * - of which leakage
     - 0.9 mW
     - 0.94 mW
     -
   * - SRAM paths (estimates), setup and hold SS, FF
     - +149.6, +89.0 and +15.3 ps
     - +88.3, +105.9 and +16.1 ps
     - 0
   * - Timing models
     - 2,808 figures within 0.5 ps
     - 2,808 figures within 0.5 ps
     - 10 ps
   * - Decision length
     - 2,294 cycles
     - 2,294 cycles
     - 4,000

The worst setup path at sign-off is the sequencer's ranking. Power rose
by 12%, with the clock; leakage barely moved, since SLVT took only 4.7%
of the cells. The tree came out shorter than release 1.1's because it was
built for the grade's own placement, and it needed no change.

Project checks
==============

``make fast-checks`` on the layout passed every check:

- clock tree: insertion 234.2 ps, skew 40.5 ps over 10,273 sinks at SS;
- SRAM paths (estimates): setup from an SRAM +222.3 ps, into one +88.3
  ps; hold +105.9 ps at SS and +16.1 ps at FF;
- SLVT share 4.7%, utilization 56.7%, west and east pin offsets equal;
- scan: 10,331 scan flops, all on the eight chains (the 59 registers of
  the 1.1 ECO included), core_clk chains of 1,466 and 1,467 flops, ring
  chain 67; every chain delivered its stream after exactly its length;
- four-state reset: 12 runs;
- timing models: 2,808 figures within 0.5 ps, and the reset budgets equal
  the notes' table for release 1.2;
- four copies in a row: three seams with no marker beyond the single
  macro's edges, M8 and M9 straps in line;
- drop-in: outline, 240 signal and 2 supply pins equal release 1.1's LEF
  (330 shapes), pin order equal (241 lines); only the obstructions differ
  (the SLVT implant layers).

Checks seen to fail on a bad input:

- ``scripts/lef_same.py`` on a copy of the grade's LEF with ``core_clk``
  moved by one M5 track (0.048 um): ``FAIL pin core_clk differs``.
- ``scan_shift.py --all-registers`` on release 1.1's routed netlist:
  ``FAIL 59 registers are on no chain``.
- ``scan_shift.py --balance 0`` on the grade: ``FAIL core_clk chains hold
  1466 to 1467 flops, more than 0 apart``.
- ``check_views.py --table`` before the notes had the grade's table: no
  table, and the reset pins' figures unmatched, 7 problems.

What failed on the way
======================

- The first whole judgement of the grade, on release 1.1's grid, passed
  timing (setup +36.8 ps, hold +10.1 ps at FF) and drop at 1.22%, 0.03
  points under the limit. The grid was strengthened as above, not left at
  that margin.
- The two grid trials that failed, above.
- The ``frozen`` layer item, above.
