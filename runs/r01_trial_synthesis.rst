..
   ===========================================================================
   r01_trial_synthesis.rst
   Trial synthesis at 6 and 9 lanes and the lane count
   ===========================================================================

==========================================
R01 Trial synthesis and the lane count
==========================================

The full RTL was synthesized at the SS corner with LVT and RVT cells, at
the real clock, with registers and clock gates kept, once at each lane
count that divides the 18 subbands. Both netlists were then floorplanned
and placed with scan flops and timing repair, at ideal clocks. The
commands were ``make place LANES=6`` and ``make place LANES=9
FLOW_DIR=build/flow9``, run on the RTL of commit bbfb6fd.

The table gives cells and flops by unit as synthesis counted them.

.. list-table:: Cells and flops by unit
   :header-rows: 1

   * - Unit
     - Cells, 6 lanes
     - Flops, 6 lanes
     - Cells, 9 lanes
     - Flops, 9 lanes
     - Plan, 6 lanes (cells / flops)
   * - Lane tiles with candidate lists
     - 16,956
     - 4,488
     - 22,356
     - 5,967
     - 17,640 / 4,176
   * - Sequencer and served table
     - 7,680
     - 1,793
     - 7,766
     - 1,793
     - 3,200 / 1,110
   * - Slot control and maps
     - 2,305
     - 780
     - 2,346
     - 804
     - 2,800 / 768 (maps)
   * - Throughput update
     - 1,885
     - 423
     - 1,891
     - 423
     -
   * - Grant
     - 1,574
     - 594
     - 1,630
     - 594
     -
   * - Ingest
     - 336
     - 131
     - 365
     - 131
     -
   * - Reciprocal
     - 308
     - 61
     - 305
     - 61
     -
   * - Registers and ring node
     - 1,381
     - 495
     - 1,387
     - 495
     - 1,500 / 480
   * - Top, SRAM muxes and wrappers, reset synchronizers
     - 1,429
     - 8
     - 1,440
     - 8
     - 600 / 200
   * - Total
     - 33,854
     - 8,773
     - 39,486
     - 10,276
     - 29,000 / 7,900

Ingest, grant, update and reciprocal together were planned at 3,400 cells
and 1,200 flops and came to 4,103 and 1,209. The sequencer is more than
twice the plan, because the served table holds 18 x (8 + 24 + 24) bits
with its lookups and the ranking has 18 compares of 29 bits.

Placement gave 34,570 standard cells at 6 lanes and 39,689 at 9 lanes,
taps and macros aside, before the clock tree and hold repair. Both met
setup at placement (WNS +53.2 ps and +60.2 ps). The clock tree and the
hold buffers of about 10,000 scan flops are expected to add some 5,000 to
8,000 cells, so 9 lanes lands near 46,000 to 48,000 placed cells and 6
lanes near 40,000. ``LANES`` is therefore set to 9, which also shortens a
four-pass decision from 3,318 to 2,294 cycles in the model's workload.

At 9 lanes the outline computed from the netlist is 182.25 x 121.50 um
(core 180.63 x 120.42 um) at 53.8% utilization, near the plan's
177 x 118 um.
