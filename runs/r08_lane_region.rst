..
   ===========================================================================
   r08_lane_region.rst
   Placement trial with the lane tiles in a region
   ===========================================================================

=============================================
R08 Lane tiles bounded to a band
=============================================

The plan drew the lane tiles as a row across the middle of the core. The
placer without a region puts them in the middle from the north to the
south edge and round the CQI macros over the south-west quarter. This
trial asked whether a region that holds the tiles in a band across the
middle shortens their paths.

The trial ran the placement stage of commit 8c124ba from the same
floorplan, with all 22,689 cells of ``u_lane[*]`` in an inclusive region
from (53.0, 28.0) to (129.0, 101.0) um. The band lies between the CQI
pair and the throughput and buffer-status pairs and holds the tiles at
70% density. The region was made before the first global placement as
follows, and no flow file was changed.

.. code-block:: tcl

   set region [odb::dbRegion_create $block lane_band]
   $region setRegionType INCLUSIVE
   odb::dbBox_create $region [expr {int(53.0*$dbu)}] [expr {int(28.0*$dbu)}] \
       [expr {int(129.0*$dbu)}] [expr {int(101.0*$dbu)}]
   set group [odb::dbGroup_create $region lane_band]
   foreach inst [$block getInsts] {
       if {[regexp {^u_lane\\?\[} [$inst getName]]} { $group addInst $inst }
   }

The placement reports at SS are compared below.

.. list-table:: Worst setup slack at placement, SS (ps)
   :header-rows: 1

   * - Paths
     - No region
     - Band
   * - Whole macro (WNS)
     - +67.1
     - +4.0
   * - Inside a lane tile (``s6_sum`` to ``s7_metric``, ``s5_rate`` to ``s6_sum``)
     - +67.1
     - +64.9
   * - Sequencer ranking (``compare_metric`` to ``ahead``)
     - +77.4
     - +38.3
   * - Sequencer rate read from lane 0's table (``first_step_cqi`` to ``first_rate``)
     - above +174.6 (not among the 20 worst)
     - +35.5
   * - Register read multiplexer (``access_addr`` to ``core_rdata``)
     - +159.3
     - +4.0

.. code-block:: text

   slack_ps  depth  startpoint                                    endpoint
        4.0     12  u_regs.access_addr[2]$_DFFE_PP_/QN            u_regs.core_rdata[1]$_DFFE_PP_/D
       35.5      7  u_sequencer.first_step_cqi[3]$_DFFE_PP_/QN    u_sequencer.first_rate[9]$_DFFE_PP_/D
       38.3     17  u_sequencer.compare_metric[2]$_DFF_P_/QN      u_sequencer.ahead[1]$_DFF_P_/D
       64.9      9  u_lane[2].u_tile.s5_recip[5]$_DFF_P_/QN       u_lane[2].u_tile.s6_sum[14]$_DFF_P_/D

The tiles' own paths are as long in the band as without it, since each
tile's multiplier and metric logic is placed compactly either way. The
band pushes the sequencer and the registers out of the middle. Both read
every tile (the ranking reads the candidate lists, the sequencer reads
lane 0's rate table, the register read multiplexer reads the staging copy
that feeds the tables), and those paths lose 39 to 155 ps. No region
is used, and the plan's floorplan section now describes the placement as
built.
