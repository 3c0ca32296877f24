..
   ===========================================================================
   r17_compact.rst
   Release 1.3: the compact derivative, from synthesis to sign-off
   ===========================================================================

=============================================
R17 Compact derivative at 983.04 MHz
=============================================

The derivative implements release 1.1's logic again at 983.04 MHz in a
162.00 x 108.00 um outline, with spare cells (plan, section 13). ``make
compact-gds compact-views`` runs every stage in ``build/compact`` from
synthesis of the patched RTL to GDS and views, about 80 s on 8 threads.
Floorplan ideas were judged at global route in trial folders of their
own (``build/ctry_*``, 4 threads, one at 8); two whole sign-off runs judged
the routed layouts. The layout of commit a5d8b75 is the one whose views
are in ``views_1.3/``. Report excerpts are in ``r17_signoff.txt`` and the
picture in ``r17_layout.png``.

Releases 1.0, 1.1 and 1.2 unchanged
===================================

The level's settings (``OUTLINE_FILE``, ``MACRO_PLACEMENT``,
``PLACE_DENSITY``, ``PLACE_ROUTABILITY``, ``GROUTE_ADJUST``,
``SPARE_CELLS``) were added to the flow first, each unset for the other
releases (commit 13dde17). Release 1.0 was then rebuilt from synthesis to
GDS, release 1.1's ECO stage on it, and release 1.2 from synthesis to GDS:
the routed DEF and netlist of all three equal the builds of R16 byte for
byte (finding CD-02). The GDS files differ only in their header's date.

Outline
=======

``make compact-outline`` ran the outline script's strap rule on the
level's synthesized netlist (39,948 cells, the same netlist as release
1.1's ECO synthesis): 6,754.3 um2 of scan-sized cells and 5,003.5 um2 of
SRAMs, so 40 pitches of 4.05 um, a die of 162.00 x 108.00 um and 68.57%.
The file was committed as ``compact/outline.tcl`` before the first
placement (finding CD-03).

Floorplan trials at global route
================================

Each trial ran floorplan to global route. The overflow is the router's
count of gcell edges over the adjusted capacity (25% of every layer's
tracks held back unless the row says otherwise), after the first route
and after the repair at global route; every one of these edges still had
free tracks. Setup is the flow's own at SS after the repair at global
route. Trials a to h ran with partial blockages of 50% in front of the
SRAM pin edges, which the detailed placer took as full blockages.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Change
     - Edges over, first / after repair
     - Tightest area
     - Setup
   * - 1
     - release 1.0's floorplan scheme in the new core: queue in the south
       middle, no pin strips, placement with ``-skip_io``
     - 6 / 4
     - (75.2, 20.5) um at the queue's pin edge, 96%; the others at the
       pin edge of ``u_cqi_mem1`` (x = 35 um) and south of the queue
     - +43.7 ps
   * - a
     - 1 + pin-edge strips
     - 4 / 3
     - (135.7, 58.1) um, the east channel's mouth, 93%
     - +31.8 ps
   * - b
     - a + timing- and routability-driven second placement
     - 18 / 4
     - (26.2, 26.2) um, the CQI channel, 94%
     - +33.8 ps
   * - c
     - a + 15% held back on M5 to M7
     - 0 / 1
     - (74.1, 21.7) um, the queue's pin edge, 99%
     - +26.1 ps
   * - d
     - a + density 0.65
     - 12 / 3
     - (74.1, 21.7) um, 90%
     - +31.5 ps
   * - e
     - b + c
     - 0 / 0
     - (85.5, 21.7) um, over the queue, 97%
     - +22.1 ps
   * - f
     - e + queue beside the sequencer, against the western buffer-status
       macro
     - 0 / 0
     - (41.0, 9.1) um, 92%
     - +46.9 ps
   * - g
     - a + the queue moved as in f
     - 1 / 1
     - (44.5, 10.3) um, 86%
     - +28.3 ps
   * - h
     - f without the M5 to M7 setting (8 threads)
     - 1 / 0
     - (26.2, 28.5) um, 91%
     - +33.3 ps

What the trials showed: every hot spot of trial 1 lay at an SRAM pin edge
or over the queue, whose M1 to M4 obstruction stood across the south
half's horizontal traffic. The second global placement of the flow runs
with ``-skip_io``, under which the placer sets timing and congestion
aside: without it (trials b, e, f) the placement before repair went from
-304.7 ps to -30.7 ps, and with the queue moved to -6.4 ps. Density 0.65
alone (d) did not help. Trial f, all three changes, had no edge over the
adjusted capacity in either route and the best setup, and was kept. Trial
h shows that the M5 to M7 setting is what clears the first route.

Layouts
=======

The first layout of trial f's settings routed with no router violation,
+56.7 ps of setup and +11.7 ps of hold at the final stage. Its whole
sign-off run failed two checks: ``lvs`` (312 n-wells reach no tap) and
``record`` (no row yet). The pin-edge strips had held no cell and no
fill, so their rows split the wells from the end caps. The strips became
plain placement blockages, which the final stage removes before fill
(commit 0795c94), and the flow ran again from the floorplan. That layout
is the release's: global route ended with no edge over the adjusted
capacity after the first route (3 edges after its second extra
iteration, none after the third) and after the repair, the tightest area at
(69.5, 21.7) um at 80%; detailed routing ended with 0 violations; and
``signoff run --record`` gave SIGNOFF PASS with 29 checks (the record
check writes the level's rows, so it is not applicable in that run).
The ECO stage (``make compact-eco``) found nothing to mend.

.. list-table:: The release's layout by stage (flow figures at SS, 5% OCV)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
   * - Placement, before repair
     - -15.5 ps
     - -20.1 ps
     - +25.9 ps
   * - Placement
     - +60.0 ps
     - 0
     - +25.7 ps
   * - Clock tree, repaired
     - +23.3 ps
     - 0
     - +15.0 ps
   * - Global route, before repair
     - +13.4 ps
     - 0
     - -1.8 ps
   * - Global route
     - +47.4 ps
     - 0
     - +15.0 ps
   * - Final, the flow's extraction
     - +59.1 ps
     - 0
     - +10.3 ps
   * - Sign-off, SS and FF
     - +70.7 ps
     - 0
     - +38.1 ps at SS, +9.9 ps at FF

``make compact-classes`` gives each path class's worst setup slack on the
final database: lane ``s5`` to ``s6`` +59.1, ``s6`` to ``s7`` +69.6,
candidate loop +91.9, ranking +100.2, rate read +190.7, register read
+112.7, average adder +101.4, ``grant_tready`` +136.7 ps. No path class
failed at placement, global route or the final stage, and no SLVT cell
was needed.

Before and after
================

Release 1.1's figures are R13's sign-off run; its global route is
release 1.0's (R10), since the ECO kept it.

.. list-table:: Release 1.3 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - Die area
     - 22,143.4 um2 (182.25 x 121.50 um)
     - 17,496.0 um2 (162.00 x 108.00 um), 79.0%
   * - Utilization, starting / routed
     - 53.85% / 57.1%
     - 68.57% / 72.7%
   * - Cell density in the free rows, placement / routed
     - 43.2% / 46.1%
     - 70.2% outside the pin strips (62.1% of all rows) / 65.4%
   * - Global route, edges over the adjusted capacity
     - 4, all with free tracks
     - none; tightest area 80% at (69.5, 21.7) um
   * - Setup WNS / TNS at SS
     - +45.0 ps / 0
     - +70.7 ps / 0
   * - Hold at SS / FF
     - +37.7 / +11.1 ps
     - +38.1 / +9.9 ps
   * - SLVT share
     - 0%
     - 0%
   * - Placed cells
     - 44,183
     - 44,999, of them 540 spare cells
   * - Cell area
     - 7,316.6 um2
     - 7,384.3 um2
   * - Wire length
     - 271,195 um
     - 273,879 um
   * - core_clk insertion / skew at SS (own check)
     - 246.7 / 44.5 ps, 10,273 sinks
     - 223.3 / 25.2 ps, 10,363 sinks
   * - Clock slew at TT
     - 35.1 ps
     - 27.7 ps
   * - Static IR drop of the macro
     - 1.08% (limit 2.5%)
     - 0.84%, 5.9 mV (limit 1.25%)
   * - Power on the workload at TT
     - 36.3 mW, 0.92 mW leakage
     - 36.3 mW, 0.91 mW leakage

Project checks
==============

``make compact-checks`` on the release's database, all passed: clock tree
(223.3 ps, 25.2 ps over 10,363 sinks, the 90 spare flops among them),
SRAM paths (setup +165.2 ps; hold +96.0 ps at SS and +15.3 ps at FF, into
``u_cqi_mem1``), SLVT 0 of 44,999, utilization 72.7% against the level's
74%, pin offsets, spare cells, scan shift through the eight chains on the
routed netlist (10,421 scan flops, all on the chains; 1,479 or 1,480 on
the ``core_clk`` chains), 12 four-state reset runs, timing models (2,808
figures within 10 ps at SS, TT and FF, the reset budgets against the
notes' release 1.3 table) and the four-copy row at 162.00 um (3 seams,
no new marker; M8 and M9 straps line up).

Checks seen to fail on bad inputs
=================================

- ``scripts/spare_cells.py check`` failed on a copy of the routed DEF
  with one spare NAND2 unfixed and one XOR2 of another master
  (``contents``, ``gates``), on a copy whose two spare flops of group
  ``r2c4`` had their clock pins taken off the net (``flops``), with
  ``--max-distance 10`` (``coverage``), and on a missing DEF.
- ``scripts/check_floorplan.py`` without ``--sram-mesh`` failed
  ``routing_layers`` on release 1.2's placed design (M5 and M6 straps of
  its SRAM mesh), and without ``--queue-near`` failed
  ``retransmission_queue`` on this level (the queue is not in the south
  middle). Before it followed CKINV cells it lost chain 1 of trial f at a
  CKINVDCx20 pair that placement repair had put into the chain.
- ``make views-check`` failed while the notes had no release 1.3 reset
  table, and again when the second layout changed the budgets.
- ``scripts/core_utilization.py --cap 50`` failed on release 1.0's DEF.
- ``scripts/check_floorplan.py --outline compact/outline.tcl`` failed
  ``utilization`` on release 1.0's floorplan (53.85% against 68.57 +- 1).
