..
   ===========================================================================
   integration.rst
   Notes for placing Enfield-DLS in the chip
   ===========================================================================

=====================================
Enfield-DLS integration notes
=====================================

These notes cover release 1.1, which the chip takes at 983.04 MHz,
release 1.2, the speed grade of the same function for the chip variant
whose ``core_clk`` runs at 1105.92 MHz, release 1.3, the compact
derivative of the same function at 983.04 MHz, release 1.4, release
1.3 with the ``ALERT`` register made in metal alone, release 1.5,
release 1.4's function at less than half its power, release 1.6, the
1105.92 MHz grade of release 1.5, release 1.7, release 1.5 for a chip
that stacks the four copies in a column, and release 1.0, which stays
buildable. Release 1.1 adds the ``AVG_SHIFT`` register by an ECO on the
routed release 1.0 macro, and keeps its outline, pins and supply straps.
Release 1.2 implements release 1.1's logic again from synthesis to GDS
at the faster clock, and keeps release 1.1's outline, pins, pin order
and M9 supply straps, so it drops into the same row of four. Release 1.3
implements release 1.1's logic again from synthesis to GDS in a smaller
outline, with spare cells; it is not a drop-in, and the chip places the
row again from its LEF. Release 1.4 is a drop-in for release 1.3 (section
9), release 1.5 for release 1.4 at the chip's next base-layer
tapeout (section 10), and release 1.6 for release 1.5 in the compact row
of the 1105.92 MHz chip variant (section 11). Release 1.7 is placed from
its own LEF in a column (section 12). The figures of release 1.0 come from run R10 of the run records,
those of release 1.1 from run R13, those of release 1.2 from run R15,
those of release 1.3 from run R17, those of release 1.4 from run R19,
those of release 1.5 from run R21, those of release 1.6 from run R23 and
those of release 1.7 from run R27.

1 Placement and abutment
========================

The chip places four copies of ``enfield_dls`` abutted in one row below
the L2 processor cluster, one copy a carrier. All four come from the one
macro in orientation R0, so no copy differs in name, view or content. The
die is 182.25 x 121.50 um, and copies abut on their west and east edges
with no channel, at an x pitch of 182.25 um.

Each copy's ``strobe_out`` and ``ring_out_*`` pins stand at the same y
offsets as ``strobe_in`` and ``ring_in_*``, so the east neighbour's inputs
meet them at the shared edge. The ingest stream enters on the north edge
and the grant stream leaves on the south edge. Clocks and resets enter on
the north edge, ``core_clk`` at its middle. The test ports are on the
south edge. The pin order file gives every pin's edge, layer and offset.

Release 1.3 is 162.00 x 108.00 um (17,496 um2, 79% of release 1.1's
22,143.4 um2), so its row of four is 648.00 um wide against 729.00 um, at
an x pitch of 162.00 um, and 13.5 um lower. Its pins keep the same edges,
layers, order and 0.48 um pitch, at new offsets from the die's lower
left corner (``views_1.3/pin_order.csv``):

.. list-table:: Pin rows of release 1.3 and release 1.1 (offsets in um)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Release 1.3
     - Release 1.1
   * - North: ``ingest_*``, clocks, resets
     - 135
     - M5
     - x = 48.828 to 113.148, ``core_clk`` at 80.988
     - x = 58.956 to 123.276
   * - South: ``scan_en``, ``test_mode``, scan and grant ports
     - 85
     - M5
     - x = 60.828 to 101.148
     - x = 70.956 to 111.276
   * - West: ``strobe_in``, ``ring_in_*``
     - 10
     - M4
     - y = 4.572 to 8.892
     - y = 7.836 to 12.156
   * - East: ``strobe_out``, ``ring_out_*``
     - 10
     - M4
     - y = 4.572 to 8.892, as on the west edge
     - y = 7.836 to 12.156

A row of four copies was built from the macro's GDS and the kit's DRC
deck was run on 4 um either side of each of the three seams (``make
array-check``). The seams add no marker that the single macro's west and
east edges do not have, and the supply straps of neighbours line up as
section 6 states. The same check passed on a row of four release 1.3
copies at its own width.

2 Hand-off views
================

``make eco-views`` builds the release 1.1 views below from the routed ECO
database into ``build/eco/views/``, ``make fast-views`` builds release
1.2's into ``build/fast/views/``, and ``make views`` builds release 1.0's
into ``build/flow/views/``. In each folder ``MANIFEST.txt`` names every
file, its corner or mode, its SHA-256 and the commit. The text views are
committed, release 1.1's in ``views_1.1/``, release 1.2's in
``views_1.2/``, release 1.3's in ``views_1.3/`` (``make compact-views``,
from ``build/compact/views/``) and release 1.0's in ``views/``, and each
release's sign-off run checks that its committed views equal the ones
just built. The chip takes ``views_1.1/`` at 983.04 MHz, ``views_1.2/``
at 1105.92 MHz and ``views_1.3/`` where the compact row is placed, or
``views_1.4/`` (``make compact-eco-views``, from
``build/compact_eco/views/``) once the compact row takes release 1.4.
Release 1.3's and 1.4's folders also hold the spare-cell map,
``spare_cells.csv`` (sections 8 and 9).

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Files
     - Written by
     - Committed
   * - Layout
     - ``enfield_dls.gds``
     - ``flow/gds.py``, the routed DEF merged with the cell layouts; the
       SRAMs are the kit's abstract macros
     - no
   * - Abstract
     - ``enfield_dls.lef``
     - ``flow/views.tcl``; signal pins on M4 (west and east) and M5
       (north and south), the M9 supply straps, and M1 to M9 blocked over
       the die
     - yes
   * - Timing models
     - ``enfield_dls_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``flow/timing_view.tcl``, one session a corner, from the routed
       netlist and its parasitics, with no input drivers
     - yes
   * - Netlist
     - ``enfield_dls.v``
     - ``flow/views.tcl``; routed and scan-stitched
     - no
   * - Parasitics
     - ``enfield_dls_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``flow/final.tcl``; the kit's extraction rules hold one RC
       corner, so the three files are one extraction
     - no
   * - Constraints
     - ``enfield_dls_func.sdc``, ``enfield_dls_shift.sdc``
     - ``flow/mode_sdc.tcl``, each mode's constraints written out on the
       routed netlist
     - yes
   * - Pin order
     - ``pin_order.csv``
     - ``flow/pins.tcl``
     - yes

The outline and pins are frozen by the ECO, so the LEF and the pin order
of release 1.1 equal release 1.0's apart from their header line, which
``make eco-views-same`` checks. The timing models, netlist, parasitics and
GDS change with the ECO.

Release 1.2's LEF has release 1.1's outline and every signal and supply
pin shape for shape, and its pin order file is equal; only the
obstruction layers differ, since the grade uses SLVT cells (``make
fast-views-same``). Its timing models, netlist, parasitics, GDS and
constraints are its own: the ``func`` constraints of release 1.2 time
``core_clk`` at 904.22 ps.

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C). The timing models agree with the routed macro within 0.5 ps on every
port that has an arc (``make views-check``). Their clock-to-output arcs
carry no derate, so the parent applies its 5% OCV derate to the macro's
arcs as to its own cells.

3 Clocks
========

``core_clk`` runs at 983.04 MHz in releases 1.0 and 1.1 and at 1105.92 MHz
(9 x 122.88 MHz, 904.22 ps) in release 1.2, and ``ring_clk`` at 50 MHz in
all three. The two are asynchronous to each other. The top balances the four copies and the L2
cluster from one tap, so it must take the macro's insertion delay from
the timing models. The table gives the models' clock tree paths at an
input slew of 20 ps. The ECO hangs 59 registers on existing clock leaves
and lengthens the paths by at most 0.6 ps. Release 1.2 has a tree of its
own, 10 to 12 ps shorter at SS, so a chip that takes the speed grade
balances its tap against release 1.2's figures. Release 1.3 has a tree of
its own on its smaller die, whose longest path at SS is 17 ps shorter
than release 1.1's and whose shortest is 1 ps longer, with the 90 spare
flops among its sinks, and a chip that takes it
balances against its own figures. Release 1.4 has release 1.3's tree.
Release 1.5 has a tree of its own with 108 clock gates, whose longest
path at SS is 22.6 ps longer than release 1.4's, because the SRAM pins
now sit behind their clock gates; a chip that takes it balances against
its own figures. Release 1.6 has a tree of its own at 904.22 ps, with
release 1.5's 108 gates, whose longest path at SS is 13.7 ps shorter
than release 1.5's and 4.1 ps longer than release 1.2's. The compact row
of the 1105.92 MHz chip variant is a new row, so its top tree is
balanced for release 1.6's figures, not release 1.2's.

.. list-table:: Clock insertion delay in the timing models (ps)
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - TT min
     - TT max
     - FF min
     - FF max
   * - ``core_clk``, release 1.6
     - 147.7
     - 209.4
     - 112.3
     - 154.7
     - 90.5
     - 124.0
   * - ``ring_clk``, release 1.6
     - 62.7
     - 69.6
     - 50.0
     - 56.1
     - 42.4
     - 47.8
   * - ``core_clk``, release 1.5
     - 168.1
     - 223.1
     - 126.2
     - 164.1
     - 100.9
     - 130.7
   * - ``ring_clk``, release 1.5
     - 61.5
     - 66.5
     - 49.1
     - 53.3
     - 41.6
     - 45.2
   * - ``core_clk``, release 1.3
     - 163.3
     - 200.5
     - 123.5
     - 153.0
     - 99.6
     - 126.4
   * - ``ring_clk``, release 1.3
     - 63.0
     - 68.4
     - 49.5
     - 54.7
     - 41.3
     - 46.5
   * - ``core_clk``, release 1.2
     - 151.9
     - 205.3
     - 115.7
     - 152.8
     - 95.8
     - 126.4
   * - ``ring_clk``, release 1.2
     - 64.8
     - 70.5
     - 51.5
     - 56.6
     - 43.4
     - 48.2
   * - ``core_clk``, release 1.1
     - 162.3
     - 217.7
     - 121.6
     - 160.2
     - 97.5
     - 127.7
   * - ``ring_clk``, release 1.1
     - 65.5
     - 71.0
     - 53.1
     - 57.5
     - 45.7
     - 49.4
   * - ``core_clk``, release 1.0
     - 162.0
     - 217.1
     - 121.4
     - 159.8
     - 97.4
     - 127.4
   * - ``ring_clk``, release 1.0
     - 65.4
     - 70.9
     - 53.0
     - 57.4
     - 45.6
     - 49.4

4 Resets
========

Both resets are active low, asserted asynchronously and released at any
time, because each is released inside the macro by its own domain's
reset synchronizer. Each must be held low for at least 100 ns. The strobe
and ring forward paths keep working while a copy is in reset, so one copy
can be reset without stopping its neighbours.

The timing models carry no arc on either reset pin. The block bounds each
reset to one ``core_clk`` period from the pin to every reset endpoint,
with clock latency left out and the 30 ps setup uncertainty taken off.
The budget below is what remains of that bound at the pin. A parent that
bounds its reset wire the same way (``set_max_delay
-ignore_clock_latency`` from its reset source to the macro pin) must stay
within it. ``make views-check`` compares these budgets with the routed
macro.

.. list-table:: Asynchronous reset pins
   :header-rows: 1

   * - Pin
     - Arcs in the views
     - Budget at SS
     - Budget at TT
     - Budget at FF
     - Shortest pulse
   * - ``core_rst_n``
     - none
     - 895.0 ps
     - 932.5 ps
     - 954.8 ps
     - 100 ns
   * - ``ring_rst_n``
     - none
     - 933.7 ps
     - 959.3 ps
     - 973.6 ps
     - 100 ns

Release 1.2 bounds the resets to its own ``core_clk`` period of 904.22 ps,
so its budgets are shorter. Its views carry no arc on either pin either.

.. list-table:: Asynchronous reset pins of release 1.2
   :header-rows: 1

   * - Pin
     - Arcs in the views
     - Budget at SS
     - Budget at TT
     - Budget at FF
     - Shortest pulse
   * - ``core_rst_n``
     - none
     - 843.1 ps
     - 860.7 ps
     - 872.0 ps
     - 100 ns
   * - ``ring_rst_n``
     - none
     - 841.0 ps
     - 860.1 ps
     - 871.3 ps
     - 100 ns

Release 1.3 bounds the resets to release 1.0's ``core_clk`` period of
1017.25 ps, like releases 1.0 and 1.1, on its own layout, so its budgets
are its own. Its views carry no arc on either pin.

.. list-table:: Asynchronous reset pins of release 1.3
   :header-rows: 1

   * - Pin
     - Arcs in the views
     - Budget at SS
     - Budget at TT
     - Budget at FF
     - Shortest pulse
   * - ``core_rst_n``
     - none
     - 915.4 ps
     - 948.2 ps
     - 967.7 ps
     - 100 ns
   * - ``ring_rst_n``
     - none
     - 879.7 ps
     - 925.7 ps
     - 952.0 ps
     - 100 ns

Release 1.5 bounds the resets the same way on its own layout. Its views
carry no arc on either pin.

.. list-table:: Asynchronous reset pins of release 1.5
   :header-rows: 1

   * - Pin
     - Arcs in the views
     - Budget at SS
     - Budget at TT
     - Budget at FF
     - Shortest pulse
   * - ``core_rst_n``
     - none
     - 874.1 ps
     - 920.8 ps
     - 948.2 ps
     - 100 ns
   * - ``ring_rst_n``
     - none
     - 950.3 ps
     - 972.1 ps
     - 984.6 ps
     - 100 ns

Release 1.6 bounds the resets to its own ``core_clk`` period of 904.22 ps,
as release 1.2 does, on its own layout. Its views carry no arc on either
pin.

.. list-table:: Asynchronous reset pins of release 1.6
   :header-rows: 1

   * - Pin
     - Arcs in the views
     - Budget at SS
     - Budget at TT
     - Budget at FF
     - Shortest pulse
   * - ``core_rst_n``
     - none
     - 836.3 ps
     - 854.4 ps
     - 866.2 ps
     - 100 ns
   * - ``ring_rst_n``
     - none
     - 866.1 ps
     - 877.0 ps
     - 883.4 ps
     - 100 ns

5 Register ring
===============

The ring addresses the copies by hop count, 0 for the west copy to 3 for
the east copy. Software must leave 12 ``ring_clk`` cycles between the
headers of two read or write packets to one copy, and send the collect of
a read at least 12 cycles after its read. A packet that comes sooner
returns with the busy bit set and must be sent again.

Release 1.1 adds ``AVG_SHIFT`` at address 0x09, read-write with reset
value 6. It sets the averaging window of the throughput update, and a
write outside 4 to 10 is ignored. Software should write it while the
block is idle or during a decision: a write during a decision applies to
that slot's update sweep, and a write during the sweep applies from the
next one.

Release 1.4 adds ``ALERT`` at address 0x0C, read-only with reset value 0
(section 9). Software learns from one read whether any overrun or
dropped retransmission request happened since its last read of
``ALERT``, where releases 1.1 to 1.3 need both counters read and their
differences taken. The read clears the bit, so a read that returns 1
should be followed by reads of ``OVERRUNS`` and ``RTX_DROPS`` for the
counts. Only one reader (one software thread per copy) should read
``ALERT``, since each read consumes the bit. On releases before 1.4 the
address reads zero.

6 Power
=======

The supply pins are the M9 straps of ``VDD`` and ``VSS``, which run north
to south over the whole die height. Signals use M2 to M7, and M8 carries
supply bars inside the macro. The LEF blocks M1 to M9 over the whole die,
so the chip routes nothing across the macro and joins its grid to the M9
straps, which it continues north and south of the row.

.. list-table:: Supply straps, centres from the die's lower-left corner (um)
   :header-rows: 1

   * - Layer
     - Net
     - Direction
     - Width
     - Pitch
     - First offset
     - Count
   * - M9
     - ``VSS``
     - vertical
     - 0.400
     - 4.050
     - x = 1.012
     - 45
   * - M9
     - ``VDD``
     - vertical
     - 0.400
     - 4.050
     - x = 3.037
     - 45
   * - M8
     - ``VSS``
     - horizontal
     - 0.080
     - 11.880
     - y = 2.835
     - 10
   * - M8
     - ``VDD``
     - horizontal
     - 0.080
     - 11.880
     - y = 8.505
     - 10

The M9 pitch divides the die width 45 times, and the gap across a seam
equals the 2.025 um between straps inside a copy. A chip grid on M9 at a
pitch of 4.05 um from the row's west edge therefore lands on every strap
of every copy.

The static IR drop limit is 2.5% per rail, counted from the chip's bumps,
and the drops of the chip grid and the macro add. The macro's own drop,
from ideal supplies on its M9 straps to the cells on the workload at TT,
is 1.08% on ``VDD`` and on ``VSS`` (7.6 mV at 0.70 V) in release 1.1. The
chip grid may therefore add at most 1.42% (9.9 mV) from its bumps to the
macro's straps on each rail. The macro's drop takes each SRAM's power
from its Liberty view, about 2.8 mW an instance at 983.04 MHz, which is
above the SRAM loads of the specification.

Release 1.2 splits the 2.5% in fixed shares: at most 1.25% for the macro
and 1.25% (8.75 mV at 0.70 V) for the chip grid, on each rail. The
macro's own drop at 1105.92 MHz is 0.91% (6.4 mV, worst at the
retransmission-queue SRAM), with its SRAMs at their Liberty power on the
workload, 31.1 mW for the seven. The grade's grid has an M5 and M6
mesh over that SRAM; the M9 and M8 straps are those of the table above.
The chip's own grid analysis must be done again for a chip that takes
release 1.2: its grid carries the faster clock's current, about 1.12
times release 1.1's on the workload, and has only 1.25% of the drop.

Release 1.3 has the same split: at most 1.25% for the macro and 1.25%
(8.75 mV) for the chip grid, on each rail. Its grid is the pattern of the
table above on the smaller die: 40 M9 straps of each net at the same
width, pitch and first offsets (the 162.00 um width is 40 pitches, so the
straps of abutted copies line up, ``make array-check``), 9 M8 bars of
each net at the same pitch and offsets, and release 1.2's M5 and M6 mesh
over the retransmission-queue SRAM. The macro's own drop is 0.84% (5.9
mV) on the workload at TT, 36.3 mW. The chip draws release 1.1's current
through a row that is 81 um narrower, so its grid analysis must be done
again for the compact row, within the chip's 1.25%.

Release 1.5 has release 1.3's grid and split. It draws 16.1 mW on the
workload at TT against release 1.4's 36.3 mW, so each copy takes 23.0 mA
from the chip grid at 0.70 V instead of 51.8 mA, and the macro's own drop
is 0.52% (3.6 mV). The chip's grid analysis for the compact row, done
with release 1.4's current, covers release 1.5.

Release 1.6 has release 1.3's grid and the same split of 1.25% for the
macro and 1.25% for the chip grid. It draws 17.7 mW on the workload at
TT at 1105.92 MHz, so each copy takes 25.3 mA from the chip grid at
0.70 V, and the macro's own drop is 0.45% (3.2 mV) with the SRAM loads
scaled to 1105.92 MHz. The compact row of the 1105.92 MHz chip variant is
new, so the chip's grid analysis must be done for it. With 25.3 mA a
copy, it draws about half the 51.8 mA that the 983.04 MHz chip's
compact-row analysis used.

7 Scan
======

Scan is full, with eight chains stitched by placement. The chains shift
at 100 MHz (10 ns, mode ``shift``) with ``test_mode`` and ``scan_en``
high. ``test_mode`` also takes each reset synchronizer's output from its
reset pin, so the tester controls both resets directly. Chains 0 and 7
invert the shifted data, because the kit's scan flop has only an inverted
output and those chains hold an odd count of inversions.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Polarity
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - 1,457
     - inverted
   * - 1 to 6
     - ``scan_in[1:6]``, ``scan_out[1:6]``
     - ``core_clk``
     - 1,458 each
     - true
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 67
     - inverted

In ``func`` the tester holds ``scan_en`` and ``test_mode`` low.

Release 1.2 stitches its own chains, so the lengths differ from release
1.1's, and every scan flop is on a chain, the 59 registers of the 1.1 ECO
included. The four flops of the two reset synchronizers that assert
asynchronously have no scan twin in the kit and are bypassed by
``test_mode`` in every release.

.. list-table:: Scan chains of release 1.2
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Polarity
   * - 0 to 2, 4 and 5
     - ``scan_in``, ``scan_out`` of the same index
     - ``core_clk``
     - 1,466 each
     - true
   * - 3 and 6
     - ``scan_in[3]``, ``scan_in[6]`` and their outputs
     - ``core_clk``
     - 1,467 each
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 67
     - inverted

Release 1.3 stitches its own chains, with every scan flop on a chain: the
59 registers of the 1.1 ECO and the 90 spare flops included, 10,421 in
all. The reset synchronizers' four asynchronously asserting flops are
bypassed by ``test_mode``, as in every release.

.. list-table:: Scan chains of release 1.3
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Polarity
   * - 0 to 5
     - ``scan_in``, ``scan_out`` of the same index
     - ``core_clk``
     - 1,479 each
     - inverted
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``core_clk``
     - 1,480
     - true
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 67
     - inverted

Release 1.5 is synthesized again from release 1.4's function, so the
``ALERT`` flag, which release 1.4 made on a spare flop, is a register of
its own (``u_regs.alert``) and all 90 spare flops are free. Its chains
hold 10,422 scan flops, one more than release 1.4's 10,421.

.. list-table:: Scan chains of release 1.5
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Polarity
   * - 0 to 2, 4 and 5
     - ``scan_in``, ``scan_out`` of the same index
     - ``core_clk``
     - 1,479 each
     - inverted
   * - 3 and 6
     - ``scan_in[3]``, ``scan_in[6]`` and their outputs
     - ``core_clk``
     - 1,480 each
     - true
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 67
     - inverted

Release 1.6 has release 1.5's chain lengths and polarities, 10,422 scan
flops in all.

8 Spare cells of release 1.3
============================

Release 1.3 has 45 groups of spare cells on a regular grid of 9 x 5 cells
over the core, so that every point of the rows is within 14.3 um of a
group's centre; they are 0.99% of the cell area. ``views_1.3/spare_cells.csv``
gives each group's name (``rLcC``, line L from the south, column C from
the west), its lower left corner and size in um, and its cells with their
masters. Each group holds:

.. list-table:: Contents of a spare-cell group
   :header-rows: 1

   * - Cells
     - Master
     - Inputs
     - Output
   * - ``spare_rLcC_flop0``, ``_flop1``
     - ``SDFHx1_ASAP7_75t_R``
     - D on the group's TIELO; CLK on the ``core_clk`` tree; SE on
       ``scan_en``; SI on its scan chain
     - QN drives the next flop's SI or a ``scan_out`` pin
   * - ``spare_rLcC_tielo``, ``_tiehi``
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - none
     - nets ``spare_rLcC_zero`` and ``spare_rLcC_one``
   * - ``spare_rLcC_nand2``, ``_aoi22``
     - ``NAND2x1_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``
     - all on the group's TIEHI
     - open
   * - ``spare_rLcC_nor2``, ``_inv0``, ``_inv1``, ``_buf``, ``_oai22``,
       ``_xor2``
     - ``NOR2x1``, ``INVx1``, ``BUFx2``, ``OAI22x1``, ``XOR2x1``
       (``_ASAP7_75t_R``)
     - all on the group's TIELO
     - open

The gates and tie cells are fixed in place and marked do-not-touch in the
database; the flops are fixed in place, clocked and on the chains, so a
spare flop that a fix takes into use is already on the clock tree and
scanned.

A metal-only change takes a spare cell into use in the routed database,
with every base layer left as it is:

1. Pick the group nearest to the logic that changes from the map, and
   the cells that the change needs from that group.
2. Disconnect each input that the change uses from the group's tie net
   and connect it to the net that it must read; connect the output to the
   net that it must drive, after disconnecting that net's old driver.
   For a spare flop, D leaves the TIELO net for its new data; its clock,
   scan enable and chain stay as they are.
3. Edit every net whose pins changed in place: cut only the wire that
   reached a pin leaving it, route the new connections with every other
   net held, and add only the new shapes, so that no shape on a held
   layer moves (section 9 gives the stage that does this). Check the
   routing and the timing as after any ECO. Inputs left on the tie nets
   keep the unused gates at a known level.
4. A spare flop taken into use keeps its place in its chain, so the
   chains and their lengths do not change.

9 Release 1.4, a metal-only drop-in for release 1.3
===================================================

Release 1.4 is release 1.3 with the ``ALERT`` register (section 5), made
on release 1.3's routed layout by changing metal alone. The chip swaps it
into the compact row without placing anything again: outline, pins, pin
order, LEF, clock tree, scan chains and every cell and its place are
release 1.3's. ``make compact-eco-drop-in`` compares the views: the LEF
and pin order equal ``views_1.3/`` but for the header line, and every
port arc of the SS, TT and FF views lies within 0.46 ps of release 1.3's
(R19). Clock insertion, the reset budgets of section 4 and the scan
chains of section 7 are release 1.3's.

Only the masks of V1 to V4 and M2 to M5 change. M1 and every mask from V5
up are release 1.3's, and so are the base layers.

.. list-table:: Masks of release 1.4
   :header-rows: 1

   * - Masks
     - Release 1.4
   * - Base layers (wells, implants, poly, contacts)
     - release 1.3's
   * - M1
     - release 1.3's
   * - V1, M2, V2, M3, V3, M4, V4, M5
     - new: 310 shapes added and 47 removed, on 29 nets
   * - V5, M6, V6, M7, V7, M8, V8, M9
     - release 1.3's

The change takes 14 gates and one flop of three spare groups;
``views_1.4/spare_cells.csv`` marks them. Every other group is as in
release 1.3, with 8 gates and 2 flops.

.. list-table:: Spare cells taken and left
   :header-rows: 1

   * - Group
     - Taken
     - Left
   * - r0c4
     - ``nand2``, ``inv0``, ``oai22``
     - 5 gates, 2 flops
   * - r0c5
     - ``flop0``, ``inv0``, ``inv1``, ``nand2``, ``nor2``, ``aoi22``,
       ``oai22``
     - 2 gates (``buf``, ``xor2``), 1 flop
   * - r1c5
     - ``nor2``, ``inv0``, ``inv1``, ``nand2``, ``oai22``
     - 3 gates (``aoi22``, ``buf``, ``xor2``), 2 flops
   * - 42 other groups
     - none
     - 8 gates, 2 flops each
   * - Total
     - 15
     - 346 gates, 89 flops

A later metal-only change should start from release 1.4's routed layout
and map, since the groups around ``u_regs`` have few gates left.

10 Release 1.5, a drop-in for release 1.4 at the next base-layer tapeout
=========================================================================

Release 1.5 is release 1.4's function with the clocks of idle SRAMs and
idle registers stopped, implemented again from synthesis, so it needs
new base-layer masks. Its LEF and pin order equal release 1.4's
(``make low-power-drop-in``), so it takes release 1.4's place in the
chip's floorplan unchanged. The interface, its registers and the
decision's cycle count are release 1.4's. The chip balances its clock
tap against release 1.5's own insertion delays (section 3), and uses
release 1.5's reset budgets (section 4) and timing models
(``views_1.5/``).

The table gives the power on the workload at TT by part.

.. list-table:: Power by part on the workload at TT (mW)
   :header-rows: 1

   * - Part
     - Release 1.4
     - Release 1.5
   * - SRAM clock pins
     - 18.50
     - 2.07
   * - SRAM loads of the specification
     - 8.30
     - 8.30
   * - SRAM leakage and other pins
     - 0.94
     - 0.93
   * - Flops clocked in every cycle
     - 4.56
     - 0.89
   * - Flops behind clock gates, and the gates
     - 0.27
     - 1.12
   * - Clock-tree buffers
     - 2.44
     - 1.73
   * - Logic and the rest
     - 1.27
     - 1.04
   * - Total
     - 36.28
     - 16.08

The saving on the SRAM clocks rests on the kit's SRAM model, which
charges the same energy on every clock edge whether the chip enable is
high or not. For a compiled SRAM, whose deselected clock power is lower
than its access power, 16.4 mW is an upper estimate of that saving.

Release 1.5's spare-cell map (``views_1.5/spare_cells.csv``) is release
1.3's: the same 45 groups at the same places. Release 1.4's change is
part of release 1.5's synthesized logic, so none of the 540 spare cells
is taken, and a metal-only change on release 1.5 starts from its own
routed layout and map.

11 Release 1.6, the 1105.92 MHz grade of release 1.5
====================================================

Release 1.6 is release 1.5's function and clock gating, implemented
again from synthesis to GDS at a ``core_clk`` period of 904.22 ps, for the
compact row of the chip variant whose ``core_clk`` runs at 1105.92 MHz.
That variant takes release 1.2 today, in the large outline. Release 1.6
has release 1.5's outline, signal and supply pins and pin order, and
its LEF differs from release 1.5's only in its obstructions, which also
block the SLVT implant (``make low-power-fast-drop-in``). The compact row
of either chip variant therefore takes either grade. It needs new
base-layer masks. The interface, its registers and the decision's cycle
count (2,294 cycles) are release 1.5's. The chip variant's compact row
is balanced against release 1.6's insertion delays (section 3), not
release 1.2's: the models' longest ``core_clk`` path at SS is 209.4 ps in
release 1.6 and 205.3 ps in release 1.2, and the shortest 147.7 and 151.9
ps. The chip variant also uses
release 1.6's reset budgets (section 4), timing models (``views_1.6/``)
and grid figures (section 6).

The table gives the power on the workload at TT by part, at each
release's own clock.

.. list-table:: Power by part on the workload at TT (mW)
   :header-rows: 1

   * - Part
     - Release 1.2, 1105.92 MHz
     - Release 1.5, 983.04 MHz
     - Release 1.6, 1105.92 MHz
   * - SRAM clock pins
     - 20.83
     - 2.07
     - 2.24
   * - SRAM loads of the specification
     - 9.34
     - 8.30
     - 9.34
   * - SRAM leakage and other pins
     - 0.94
     - 0.93
     - 0.93
   * - Flops clocked in every cycle
     - 4.99
     - 0.89
     - 1.00
   * - Flops behind clock gates, and the gates
     - 0.33
     - 1.12
     - 1.29
   * - Clock-tree buffers
     - 2.81
     - 1.73
     - 1.81
   * - Logic and the rest
     - 1.46
     - 1.04
     - 1.13
   * - Total
     - 40.71
     - 16.08
     - 17.73

The SRAM clock saving rests on the kit's SRAM model, as in release 1.5
(section 10).

Release 1.6's spare-cell map (``views_1.6/spare_cells.csv``) has release
1.3's 45 groups at the same places, and none of the 540 spare cells is
taken.

12 Release 1.7, the column macro
================================

Release 1.7 is release 1.5's function, clock gating and clock (983.04
MHz) for a chip that stacks four copies in one column, with the L2
cluster to the west and the downlink PHY control to the east. It was
implemented again from synthesis to GDS in its own outline and pin plan,
so it is not a drop-in for any earlier release, and the chip places the
column from ``views_1.7/``. The interface, its registers, the ring's
packets and the decision's cycle count (2,294 cycles) are release 1.5's.

Placement
---------

The die is 108.00 x 162.00 um (17,496 um2). All four copies come from the
one macro in orientation R0 and abut on their north and south edges with
no channel, at a y pitch of 162.00 um, so the column is 108.00 x 648.00
um. ``make column-array-check`` built such a column from the GDS and ran
the kit's DRC deck over the three seams.

The pins lie on the edges below, at a pitch of 0.48 um, with offsets from
the die's lower-left corner. The order runs from south to north on the
west and east edges and from west to east on the north and south edges.
``views_1.7/pin_order.csv`` gives every pin's edge, layer and offset.

.. list-table:: Pin bands of release 1.7 (um)
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layer
     - Band
   * - West, facing the L2 cluster
     - ``ingest_tdata[0:63]``, ``ingest_tvalid``, ``ingest_tlast``, ``core_rst_n``, ``core_clk``, ``ring_clk``, ``ring_rst_n``, ``ingest_tready``, ``ingest_tdata[64:127]`` (135)
     - M4
     - y = 48.828 to 113.148, ``core_clk`` at 80.988
   * - East, facing PHY control
     - ``scan_en``, ``test_mode``, ``scan_in[0:7]``, ``grant_tready``, ``grant_tvalid``, ``grant_tlast``, ``grant_tdata[0:63]``, ``scan_out[0:7]`` (85)
     - M4
     - y = 29.292 to 69.612
   * - North, from the copy above
     - ``strobe_in``, ``ring_in_valid``, ``ring_in_data[0:7]`` (10)
     - M5
     - x = 4.380 to 8.700
   * - South, to the copy below
     - ``strobe_out``, ``ring_out_valid``, ``ring_out_data[0:7]`` (10)
     - M5
     - x = 4.380 to 8.700, as on the north edge

Each south output stands at its north input's x, so it lands on the
input of the copy below at the shared edge. The chip drives the ring and
the strobe into the northern copy and takes them back from the southern
one. The ring addresses the copies by hop count, 0 for the northern copy
to 3 for the southern one, and the strobe reaches each copy one
``core_clk`` cycle after the copy above it, as in the row from west to
east (section 5).

Supply
------

The LEF blocks M1 to M9 over the die and leaves Pad free. The supply pins
are the M9 straps, each a pin from the south edge to the north edge, so
the straps of stacked copies meet at the seams. The chip feeds the column
from above, with straps on Pad that run east to west across every copy
and join each M9 strap of their net through V9 where they cross it. In a
column the strap ends of the middle copies face other copies, so a feed
at the column's ends alone would drop about 40% of the supply along the
648 um straps.

.. list-table:: Supply interface of release 1.7, centres from the die's lower-left corner (um)
   :header-rows: 1

   * - Layer
     - Net
     - Direction
     - Width
     - Pitch
     - Offsets
     - Count
   * - Pad (the chip's)
     - ``VDD``
     - horizontal
     - 2.000
     - 40.500
     - y = 10.125, 50.625, 91.125, 131.625
     - 4 a copy
   * - Pad (the chip's)
     - ``VSS``
     - horizontal
     - 2.000
     - 40.500
     - y = 30.375, 70.875, 111.375, 151.875
     - 4 a copy
   * - M9
     - ``VDD``
     - vertical
     - 0.400
     - 4.050
     - x = 3.037
     - 26
   * - M9
     - ``VSS``
     - vertical
     - 0.400
     - 4.050
     - x = 1.012
     - 27
   * - M8
     - ``VDD``
     - horizontal
     - 0.080
     - 11.880
     - y = 8.505
     - 13
   * - M8
     - ``VSS``
     - horizontal
     - 0.080
     - 11.880
     - y = 2.835
     - 14

The Pad pitch is a quarter of the column pitch, so the straps lie at the
same y in every copy. Each copy draws 15.80 mW on the workload at TT, 22.6
mA at 0.70 V, and a column of four 90.3 mA. The macro's share of the 2.5%
from the bumps is 1.25% a rail. Fed at the 104 ``VDD`` and 108 ``VSS``
crossings alone, its own drop is 0.46% (3.25 mV) on ``VDD`` and 0.43%
(3.02 mV) on ``VSS``, which includes the drop along the M9 straps between
the Pad straps. With every M9 strap held at the supply along its length,
as for the row, it is 0.30% and 0.39%. The chip grid, from the bumps to
the V9 cuts, may add at most 1.25% (8.75 mV) on each rail.

Clocks and resets
-----------------

The clock tree is the macro's own, with release 1.5's 108 clock gates,
and the chip balances its tree against the figures below from the timing
models. ``core_clk`` enters at the middle of the west edge.

.. list-table:: Clock insertion delay of release 1.7 in the timing models (ps)
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - TT min
     - TT max
     - FF min
     - FF max
   * - ``core_clk``
     - 148.3
     - 227.4
     - 111.9
     - 167.5
     - 91.8
     - 134.6
   * - ``ring_clk``
     - 62.3
     - 67.3
     - 49.4
     - 53.3
     - 41.7
     - 45.0

The resets are bounded as in section 4, to one ``core_clk`` period of
1017.25 ps, on the level's layout. The views carry no arc on either pin.

.. list-table:: Asynchronous reset pins of release 1.7
   :header-rows: 1

   * - Pin
     - Arcs in the views
     - Budget at SS
     - Budget at TT
     - Budget at FF
     - Shortest pulse
   * - ``core_rst_n``
     - none
     - 975.1 ps
     - 988.3 ps
     - 996.6 ps
     - 100 ns
   * - ``ring_rst_n``
     - none
     - 969.1 ps
     - 985.5 ps
     - 994.6 ps
     - 100 ns

Scan and spare cells
--------------------

Scan is release 1.5's: eight chains, the seven ``core_clk`` chains of
1,479 and 1,480 flops and the ``ring_clk`` chain of 67, with every
register that has a scan twin on a chain (10,422). The spare-cell map
(``views_1.7/spare_cells.csv``) has 45 groups of release 1.3's mix on a
grid over the standard-cell area, every point of the rows within 14.0 um
of a group centre, and none of the 540 spare cells is taken.
