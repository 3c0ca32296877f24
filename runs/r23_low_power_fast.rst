..
   ===========================================================================
   r23_low_power_fast.rst
   Release 1.6: the low-power macro at 1105.92 MHz, to sign-off
   ===========================================================================

=============================================
R23 Low-power macro at 1105.92 MHz
=============================================

Release 1.6 is release 1.5's function and clock gating at a ``core_clk``
period of 904.22 ps (plan, section 16). ``make low-power-fast-gds
low-power-fast-views`` runs every stage in ``build/low_power_fast``, from
synthesis of release 1.5's patched RTL to GDS and views, in about two
minutes on 8 threads. Two layouts were built. The second one, of commit
fd97dc6, is the one whose views are in ``views_1.6/``. Report excerpts
are in ``r23_signoff.txt`` and the picture, with the clock gates marked,
in ``r23_layout.png``.

Level and checks at the new period
==================================

The level takes release 1.5's sources (``build/low_power/src``) and
settings, release 1.2's functional constraints at 904.22 ps and SLVT
repair. Its design file runs the bench's ``core_clk`` at 904.22 ps, which
the bench's 1 ps precision makes 904 ps (sign-off's power check reads
0.904 ns against 0.90422). The four-state reset runs now take the level's
period (finding LF-05). ``reset-check`` fails unless the simulation prints
the period that the level gives it: with ``RESET_CORE_PERIOD=0.9042`` the
simulation printed 0.90420 and all three runs failed. The timing-model
check failed first on the level, since the integration notes had no
table named "Asynchronous reset pins of release 1.6", and passed once the
table was added (2,808 figures within 10 ps).

Layouts
=======

The first layout met timing at every stage (+30.1 ps at placement, +26.5
ps after the tree, +34.7 ps on the final database). Its sign-off run gave
setup +40.0 ps, hold +10.8 ps at FF and 17.86 mW, and failed on the bench
(see below). Reading its DEF showed that the placement's timing repair
had removed the ``test_mode`` port buffer, as a buffer on a net that case
analysis holds constant, so that the pin took 11.2 fF in the SS view
against 1.2 fF in release 1.5's. The level now marks that buffer
``dont_touch`` (``KEEP_TEST_MODE_BUFFER=1``, off for the other levels),
and the second layout has it (0.66 fF on the pin).

.. list-table:: Release 1.6 by stage, second layout, flow figures at SS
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
     - 38,336 cells (LVT 4,484, RVT 33,852), 10,336 registers, 108 gates
   * - Placement, before timing repair
     - -32.7 ps
     - -143.8 ps
     - +25.9 ps
     - lane stage 5 to 6 alone, 9 endpoints
   * - Placement
     - +24.4 ps
     - 0
     - +25.4 ps
     - 1,982 SLVT, 5.0% of 39,526 logic cells; 69.5% utilization
   * - Clock tree
     - +16.5 ps
     - 0
     - +15.0 ps
     - into the SRAMs the tightest class
   * - Global route
     - +28.0 ps
     - 0
     - +15.0 ps
     - no overflow, tightest area 83%
   * - Detailed route, fill
     - +37.1 ps
     - 0
     - +7.3 ps
     - 0 router violations
   * - Sign-off
     - +43.6 ps
     - 0
     - +8.1 ps (FF)
     - +36.1 ps hold at SS

Paths by class
==============

``make low-power-fast-classes`` gives the worst setup slack of each class
at every stage. ``CLASS_SPEF`` reads the final database with sign-off's
own slow-corner extraction. The table is in the plan, section 16.1. Only
lane stage 5 to 6 failed, before the placement's timing repair, and Vt
swaps and sizing closed it. No class needed placement groups or useful
skew, and no clock gate was moved or bypassed. With sign-off's
extraction the classes read:

.. code-block:: text

   lane_s5_s6              43.5        0  u_lane[7].u_tile.s5_recip[4] -> u_lane[7].u_tile.s6_sum[8]
   ranking                 55.3        0  u_sequencer.compare_metric[0] -> u_sequencer.ahead[10]
   register_read           58.9        0  u_regs.access_addr[0] -> u_regs.core_rdata[2]
   grant_tready            54.8        0  grant_tready -> u_grant.read_ptr[3]
   sram_inputs             72.2        0  u_slot_ctrl.bank -> u_thr_mem0.g_macro.u_macro/addr_in[5]
   sram_gate_enables      160.6        0  u_thr_update.port_state[1] -> u_bsr_mem0.u_clock_gate.u_icg/ENA
   register_gate_enables  154.2        0  u_sequencer.taken[6] -> u_grant.g_word[7].u_gate.u_icg/ENA

The SRAM gates' enables were read after the tree (finding LF-01): +94.6
ps there, their least, and +160.6 ps at sign-off's extraction.

The bench at 904.22 ps
======================

Fifteen of the sixteen bench runs pass on the RTL and both netlists. The
run ``cases=eco/shift,compact_eco/meet`` fails in its ``meet`` case:

.. code-block:: text

   dropped request in the capture cycle: 79 core edges after the header
   overrun strobe in the capture cycle: 78 core edges after the header
   dropped request in the capture cycle: 78 core edges after the header
   BENCH FAIL at 49773.300 ns: register 0c reads 0000, expected 0001 under mask ffff

The bench finds each event's capture cycle by a binary search on the
event counters, in core edges counted from the read's ring header, and
then places an event there for an ``ALERT`` read. It chooses the header
so that the request edge 3.5 ring cycles (70 ns) later falls 0.2 to 0.65
into a ``core_clk`` cycle. A copy of the bench in the build folder, not
committed, printed each timed header's phase and the core edge of the
register file's access. At 1017.25 ps all 33 headers fell 0.45 to 0.84
into a cycle and the access was always 73 edges later. At 904.22 ps the
20 headers fell 0.14 to 0.23 or 0.79 to 0.93 into a cycle, and the access
came 81 edges later for the first group and 82 for the second, so the
search's offset misses the capture cycle by one edge in some reads. With
the compiled bench the case passes at 1017.25, 950, 920, 910, 900, 890
and 880 ps, and fails at 905, 904.22, 904 and 850 ps.

The RTL is release 1.5's, on which the case passes at 1017.25 ps (R21,
R22). The bench is locked, so the run stays in, failing, and the pending
list holds it with the two gate-level runs and with coverage and mutants,
which need every run to pass. A probe configuration in the build folder
(the same level without the ``meet`` case, ``eco/shift`` kept), at 904.22
ps, gave 16 of 16 bench items, 100% of lines, 99.7% of branches, and 28 of
30 and 20 of 20 mutants with release 1.5's two survivors. That probe is
not a sign-off of the level.

Sign-off
========

``signoff run signoff/enfield_dls_low_power_fast.toml --record`` on the
second layout ended in SIGNOFF OPEN: 26 checks passed, bench, gatesim,
coverage and mutants are open under the pending rows, and it wrote 14
rows to ``runs/signoff.csv``. The goals ``power_mw`` (17.73 mW, at most
20.0) and ``die_area_um2`` (17,496 um2, pinned) are met, and ``frozen``
holds the ports, pins, pin order and outline of release 1.5's routed DEF.

The project's checks (``make low-power-fast-checks``) all passed:

* clock tree over all 10,364 sinks, insertion 234.9 ps and skew 48.6 ps
  at SS;
* SRAM paths (estimates): setup +57.6 ps into and +257.0 ps from the
  SRAMs, hold +93.3 ps at SS and +7.3 ps at FF into the SRAMs;
* SLVT 1,527 of 43,963 logic cells (3.5%), utilization 72.1% of the 74%
  cap, pin offsets, spare cells (release 1.3's 45 groups and rules);
* scan shift on all eight chains, 10,422 of 10,422 scan flops, five
  ``core_clk`` chains of 1,479 flops, two of 1,480 and 67 on
  ``ring_clk``;
* 12 four-state reset runs at 904.22 ps; timing models, 2,808 figures
  within 10 ps; the four-copy row, 3 seams;
* the drop-in against ``views_1.5/``: outline, 240 signal and 2 supply
  pins and pin order equal, obstructions differing by the SLVT implant
  layers. The check failed on a copy of the LEF with ``strobe_in`` moved
  one track (144 nm).

Each SRAM's clock-pin rate equals its chip-enable duty in the sign-off
power run, 0.35% to 23.2% of the cycles (``make
low-power-fast-power-split``). ``scripts/repair_buffers.py`` failed on a
DEF cut short and on one with a cell of no known kind.

Release 1.6 against releases 1.2 and 1.5
========================================

.. list-table:: Release 1.6 against releases 1.2 and 1.5
   :header-rows: 1

   * - Figure
     - Release 1.2 (R15)
     - Release 1.5 (R21)
     - Release 1.6 (R23)
   * - Setup WNS and TNS at SS
     - +43.6 ps, 0
     - +71.4 ps, 0 (1017.25 ps)
     - +43.6 ps, 0
   * - Hold at SS and FF
     - +37.8, +12.3 ps
     - +38.4, +12.8 ps
     - +36.1, +8.1 ps
   * - SLVT share
     - 4.7%
     - 0
     - 3.5%
   * - Hold buffers on functional and scan paths
     - 919, 2,160
     - 790, 2,827
     - 888, 2,981
   * - Setup and electrical repair, port buffers
     - 1,803, 237
     - 2,724, 238
     - 2,618, 237
   * - ``core_clk`` insertion and skew at SS
     - 234.2, 40.5 ps
     - 247.0, 42.9 ps
     - 234.9, 48.6 ps
   * - Clock slew at TT
     - 26.1 ps
     - 28.6 ps
     - 27.2 ps
   * - SRAM clock pins, SRAM loads and pins
     - 20.83, 10.28 mW
     - 2.07, 9.23 mW
     - 2.24, 10.27 mW
   * - Flops in every cycle, gated flops and gates
     - 4.99, 0.33 mW
     - 0.89, 1.12 mW
     - 1.00, 1.29 mW
   * - Clock tree, logic and the rest
     - 2.81, 1.46 mW
     - 1.73, 1.04 mW
     - 1.81, 1.13 mW
   * - Power on the workload at TT
     - 40.71 mW
     - 16.08 mW
     - 17.73 mW
   * - Static IR drop
     - 0.91% (6.4 mV)
     - 0.52% (3.6 mV)
     - 0.45% (3.2 mV)
   * - Placed cells, cell area
     - 43,459, 7,246.3 um2
     - 44,275, 7,333.0 um2
     - 43,963, 7,276.8 um2
   * - Utilization
     - 56.7%
     - 72.4%
     - 72.1%
   * - Wire length
     - 262,459 um
     - 263,217 um
     - 267,389 um

Release 1.2's power by part comes from ``scripts/power_split.py`` on R22's
sign-off run of release 1.2. The flow's own estimate gave 16.28 mW at
placement and 17.84 mW after the tree.

What was not checked
====================

* Release 1.6 is not signed off: the bench's ``meet`` run fails at its
  period, and coverage and mutants are not judged on it.
* The SRAM paths and the hold at FF into the SRAMs rest on the SRAMs'
  typical view; the worst hold at FF is such a path (+8.1 ps).
* As in release 1.5: the SRAM clock saving rests on the kit's SRAM model,
  and the activity leaves out glitches.
