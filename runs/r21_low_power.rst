..
   ===========================================================================
   r21_low_power.rst
   Release 1.5: clock gating, from synthesis to sign-off
   ===========================================================================

=============================================
R21 Low-power macro at 983.04 MHz
=============================================

Release 1.5 is release 1.4's function with the clocks of idle SRAMs and
idle register groups stopped (plan, section 15). ``make low-power-gds
low-power-views`` runs every stage in ``build/low_power``, from synthesis
of release 1.4's patched RTL with the power patch to GDS and views, in
about 100 s on 8 threads. One layout was built; nothing in it needed a
second attempt. Report excerpts are in ``r21_signoff.txt``, the power
split in ``r21_power.txt`` and the picture, with the clock gates marked,
in ``r21_layout.png``.

Power split of release 1.4
==========================

``scripts/power_split.py`` splits release 1.4's sign-off power report by
part and by unit from its instances, its workload activity and the
routed DEF. Its parts add up to the report's 36.276 mW, and they agree
with the plan's figures within 0.02 mW. The SRAM clock pins read 18.497
mW, not 18.51: the bench runs ``core_clk`` at 1018 ps (a half period of
509 ps at its 1 ps precision), 982.31 MHz, and the plan had priced 983.04
MHz. The 69 ``ring_clk`` flops (ring node and its reset synchronizer)
are listed apart; the plan had counted them among the gated flops. The
script failed on a cut ``instances.tsv``, a cut activity file and a
limits file without ``[power.macro_mw]``.

Power patch and level
=====================

``low_power/rtl.patch`` adds 60 clock gates: one in each SRAM wrapper,
enabled by the chip enable, and 53 on register groups (commit 47cc72b).
The locked bench passed on the level's RTL at once, 16 of 16 runs and
2,294 decision cycles. The level's configuration is
``signoff/enfield_dls_low_power.toml`` with the locked limits, release
1.4's design description pointed at ``build/low_power/src``, and no
``[frozen]`` table, since the layout is new.

Synthesis gave 38,920 cells (release 1.4's netlist: 39,867) and 10,336
registers; the gated groups that had a load enable lost their hold
multiplexers.

Clock tree
==========

With ``SRAM_CLOCK_GATES=1`` the clock-tree step placed the seven SRAM
gates beside their SRAM clock pins (commit e2bfd11)::

    cts: u_bsr_mem0.g_macro.u_macro through u_bsr_mem0.u_clock_gate.u_icg (ICGx4_ASAP7_75t_L) on clknet_leaf_47_core_clk, 12.4 um from leaf clkbuf_leaf_128_core_clk
    cts: u_cqi_mem0.g_macro.u_macro through u_cqi_mem0.u_clock_gate.u_icg (ICGx5_ASAP7_75t_L) on clknet_5_2__f_core_clk, 11.4 um from leaf clkbuf_leaf_59_core_clk
    cts: u_thr_mem1.g_macro.u_macro through u_thr_mem1.u_clock_gate.u_icg (ICGx4_ASAP7_75t_L) on clknet_5_10__f_core_clk, 3.4 um from leaf clkbuf_leaf_99_core_clk

Release 1.3's layout, rebuilt from its floorplan with the changed step
and the setting off, equals R17's routed DEF and netlist byte for byte.

At the clock tree, every enable of the 108 gates met its setup at SS
with at least +157.9 ps, the grant FIFO words being the closest (their
write enable comes through the sequencer's grant valid). The worst setup
path was the lane's stage-5 to stage-6 multiply, +30.8 ps.

Global route left no gcell edge over capacity after its second extra
iteration (tightest area 77%, release 1.3's 80%), and the router ended
with 0 violations.

Power estimates
===============

``make low-power-power-estimate`` runs the workload on the stage's
netlist and times its power at TT:

.. list-table:: Power of release 1.5 by stage (mW)
   :header-rows: 1

   * - Part
     - Placement
     - Clock tree
     - Sign-off
   * - SRAM clock pins
     - 2.068
     - 2.068
     - 2.068
   * - SRAM loads, leakage and pins
     - 9.230
     - 9.230
     - 9.231
   * - Flops clocked in every cycle
     - 0.912
     - 0.884
     - 0.888
   * - Flops behind gates, and the gates
     - 1.184
     - 1.119
     - 1.121
   * - Clock tree
     - none (0.286 on the ideal clock nets)
     - 1.822
     - 1.734
   * - Logic and the rest
     - 1.034
     - 1.066
     - 1.042
   * - Total
     - 14.713
     - 16.188
     - 16.083

The estimate at placement has no tree, so it reads low by about the
tree's power; after the tree it was within 0.11 mW of sign-off.

Sign-off
========

The first whole run (``signoff run signoff/enfield_dls_low_power.toml``)
passed 29 checks and failed only ``record``, since ``runs/signoff.csv``
had no row for the level. The run with ``--record`` wrote the level's
rows. Power 16.083 mW against the goal of 18.0::

    PASS  power        4 of 4 items passed
    PASS  goals        3 of 3 items passed
    figures: power_mw=16.083 setup_slack_ns=0.071379 hold_slack_ns=0.012817 die_area_um2=17496

Each SRAM's clock pin rose in exactly the share of cycles in which its
chip enable was high (``make low-power-power-split``):

.. list-table:: SRAM clock rate against chip enable in the sign-off power run
   :header-rows: 1

   * - SRAM
     - Clock rises a cycle
     - Chip enable high
     - Clock power (mW)
   * - ``u_cqi_mem0``
     - 0.0491
     - 0.0491
     - 0.130
   * - ``u_cqi_mem1``
     - 0.1472
     - 0.1472
     - 0.389
   * - ``u_thr_mem0``
     - 0.1428
     - 0.1428
     - 0.377
   * - ``u_thr_mem1``
     - 0.2414
     - 0.2414
     - 0.638
   * - ``u_bsr_mem0``
     - 0.0496
     - 0.0496
     - 0.131
   * - ``u_bsr_mem1``
     - 0.1487
     - 0.1487
     - 0.393
   * - ``u_rtx_mem``
     - 0.0037
     - 0.0037
     - 0.010

Project checks (``make low-power-checks``) on the level's database:

* clock tree: 247.0 ps insertion and 42.9 ps skew at SS over 10,364
  sinks, the SRAM pins at 222.6 to 229.1 ps;
* SRAM paths (estimates): setup +181.8 ps, hold +105.8 ps at SS and
  +17.8 ps at FF;
* SLVT share (0 cells), utilization 72.4% of the 74% cap,
  pin offsets, spare cells (45 groups, release 1.3's map);
* scan shift on all eight chains, 10,422 of 10,422 scan flops, five
  ``core_clk`` chains of 1,479 flops, two of 1,480 and the ``ring_clk``
  chain of 67. This line gave 10,421 until release 1.6's review read the
  check's output again. The one register more than in release 1.4 is the
  ``ALERT`` flag (``u_regs.alert``): release 1.4 made it on the spare flop
  ``spare_r0c5_flop0``, while release 1.5 synthesizes it as a register of
  its own and keeps all 90 spare flops free;
* 12 four-state reset runs;
* timing models: 2,808 figures within 10 ps. The check failed first,
  because the integration notes had no reset-budget table for release
  1.5; the table was added (commit 49cfe18);
* the four-copy row, 3 seams clean;
* drop-in: the LEF (2,055 lines) and pin order equal ``views_1.4/``. The
  check failed on a copy of the LEF with ``strobe_in`` moved by one track
  (0.288 um).

The placed netlist is equivalent to the level's RTL (``make
low-power-equivalence``, 13 s).

Release 1.5 against release 1.4
===============================

.. list-table:: Release 1.5 (R21) against release 1.4 (R19)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Power on the workload at TT
     - 36.28 mW
     - 16.08 mW
   * - Lanes' flops in every cycle; behind gates
     - 2.11 mW; 0.22 mW
     - 0.05 mW; 0.89 mW
   * - Grant, sequencer, slot control, throughput update, in every cycle
     - 1.98 mW
     - 0.36 mW
   * - Setup at SS, WNS and TNS
     - +70.7 ps, 0
     - +71.4 ps, 0
   * - Hold at SS and FF
     - +38.1 and +9.8 ps
     - +38.4 and +12.8 ps
   * - Shift mode setup and hold at SS
     - +3.42 ns and +38.1 ps
     - +3.35 ns and +38.4 ps
   * - ``core_clk`` insertion and skew at SS
     - 223.3 and 25.2 ps
     - 247.0 and 42.9 ps
   * - Clock slew at TT
     - 27.7 ps
     - 28.6 ps
   * - Static IR drop
     - 0.84% (5.9 mV)
     - 0.52% (3.6 mV)
   * - Placed cells
     - 44,999
     - 44,275
   * - Clock gates; flops behind them
     - 48; 6,695
     - 108; 9,613
   * - Clock-tree buffers
     - 462
     - 635
   * - Cell area; utilization
     - 7,384.3 um2; 72.7%
     - 7,333.0 um2; 72.4%
   * - Wire length
     - 274,050 um
     - 263,217 um

What was not checked
====================

* The SRAM clock saving is the kit's model's: it charges the same clock
  energy with the chip enable low or high. A compiled SRAM draws less when
  deselected, so 16.4 mW is an upper estimate of that saving.
* The flow estimate sees no glitches, and counts no toggles while a net
  is unknown in the four-state simulation; sign-off's activity leaves out
  glitches too.
* The grant FIFO words' enables have the least slack of the new gates,
  +169.3 ps at SS on the routed layout, above the 150 ps rule but the
  first place to look if the sequencer's grant logic grows.
