..
   ===========================================================================
   r03_power_grid.rst
   Via stacks, strap pitch and the static drop of the grid
   ===========================================================================

=================================
R03 Via stacks and strap pitch
=================================

The grid of R02 joined each M2 rail to the M9 straps above it by a stack
of single cuts, with straps of 0.4 um at a pitch of 6 um for each net.
The static drop was estimated with the router's own analysis on the final
database, at the slow corner, with every input toggling in one cycle of
ten, the SRAM loads of the targets, and the supply fed along the M9
straps, which are the block's pins.

The worst drop was 13.6 mV (2.15% of 0.63 V), in the lane logic beside the
CQI pair, against 2.1 mV on average. Along a rail there the voltage was
flat up to each stack and fell between them, and the stack nodes
themselves already stood 6 to 10 mV low, so most of the drop was in the
stacks. Setting the SRAM loads to zero did not move the worst figure.

.. code-block:: text

   Net              : VDD
   Average IR drop  : 2.09e-03 V
   Worstcase IR drop: 1.36e-02 V
   Percentage drop  : 2.15 %

The stacks now carry two cuts on every via layer that takes them, at a
pitch of 0.114 um in both directions, in the cell grid and in the SRAM
grid. That keeps V6 and V7 cuts 82 nm apart against the deck's 45 nm and
V8 cuts 74 nm apart against 57 nm. The straps keep their width and go to a
pitch of 4 um for each net, which still puts a strap of each net over the
8.36 um buffer-status macros. M8 and M9 lie above the signal layers, so
only the stacks take signal capacity: the derated capacity of M2 to M7
fell by 7%, and the highest gcell usage stayed at 71%.

The table gives the estimate and the routing figures of each grid. The
timing figures move by some 20 ps between placements of the same netlist,
so the setup column shows no trend.

.. list-table:: Grid variants
   :header-rows: 1

   * - Grid
     - Drop VDD
     - Drop VSS
     - Capacity M2 to M7
     - Router violations
     - Setup slack, final
   * - 1 cut, 6 um
     - 2.15%
     - 1.55%
     - 2,731,215
     - 0
     - +43.1 ps
   * - 2 cuts in the cell grid, 6 um
     - 1.66%
     - 1.14%
     - not read
     - 0
     - +48.8 ps
   * - 2 cuts in both grids, 6 um
     - 1.91%
     - 1.46%
     - not read
     - 0
     - +57.0 ps
   * - 2 cuts in both grids, 4 um
     - 1.07%
     - 1.13%
     - 2,548,443
     - 0
     - +22.6 ps
   * - The same, R04 clock tree
     - 1.26%
     - 1.33%
     - 2,548,443
     - 0
     - +61.4 ps

The M9 straps are the supply pins of the DEF and of the abstract LEF, each
a full-height strap. The sign-off run of the decks on this grid
(``--only decks``) passed DRC on 50 of the die's 247 windows, with 38,851
markers in the 16 rules that stock blocks break too, and passed LVS, with
the fakerams as black boxes. The macros check of the first whole run
(R04) found every SRAM supply pin on the grid. The sign-off IR check itself has not run yet, because its
workload fails on the netlist (see R04), so the drop above is the flow's
estimate and not the sign-off figure.
