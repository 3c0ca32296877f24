..
   ===========================================================================
   r13_eco.rst
   Release 1.1 functional ECO on the routed release 1.0 macro
   ===========================================================================

=============================================
R13 Functional ECO for AVG_SHIFT
=============================================

R13 is the first whole sign-off run of release 1.1 (commit 1f5b76a with
the coverage exclusion of the saturating arm). The ECO stage ran on the
routed release 1.0 database, rebuilt at commit 53674ce and equal to the
committed release 1.0 views, and ``signoff run
signoff/enfield_dls_eco.toml --record`` ended in SIGNOFF PASS. The project's
checks of release 1.0 all passed on the ECO database (``make eco-checks``).
Excerpts are in ``r13_signoff.txt`` and the layout in ``r13_layout.png``.

Method
======

The patched RTL is synthesized with release 1.0's script, and
``flow/eco_cones.py`` compares the patched netlist with the routed one.
``flow/eco_patch.tcl`` adds the changed cones, sweeps the dead gates,
places the new cells with every released cell locked, repairs timing on
the failing paths at global route and reroutes the changed nets. The whole
stage takes under a minute on 8 threads.

.. code-block:: text

   eco_cones: 95 changed endpoints on 95 registers, 59 registers added, 0 removed, 602 gates to add, 241 released nets reused
   eco: at global route before repair, worst setup -184.8 ps, worst hold 12.8 ps
   eco: at global route after repair, worst setup 19.5 ps, worst hold 15.0 ps
   eco: 1164 nets take new routes
   eco: 726 cells added (661 from the patch with 59 registers, 65 by repair), 212 removed, 49 resized, 1164 nets rerouted

The router ended with 0 violations after fill. The sign-off run counts
1,493 rerouted nets against the stage's 1,164, because it also counts the
neighbours whose wires the router moved.

Before and after
================

The table compares release 1.0 (R10, repeated by R12) with the ECO
database (R13). Sign-off figures are at SS with 5% OCV unless stated.

.. list-table:: Release 1.0 and release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Goal or limit
   * - Cells added, removed, resized, moved
     -
     - 726, 212, 49, 18
     - at most 800, 255, 100
   * - Nets rerouted
     -
     - 1,493
     - at most 2,000
   * - Placed cells
     - 43,669
     - 44,183
     -
   * - Setup slack, SS
     - +74.5 ps
     - +45.0 ps (``active_word[0]`` to ``average[14]``)
     - 0
   * - Hold slack, SS and FF
     - +38.0 and +11.5 ps
     - +37.7 and +11.1 ps
     - 0
   * - ``core_clk`` insertion and skew, SS
     - 246.0 and 44.2 ps, 10,214 sinks
     - 246.7 and 44.5 ps, 10,273 sinks
     - 350 and 80 ps
   * - Clock slew, TT
     - 26.5 ps
     - 35.1 ps
     - 60 ps
   * - Static IR drop
     - 1.08%
     - 1.08%
     - 2.5%
   * - Power on the workload, TT
     - 36.1 mW
     - 36.3 mW
     -
   * - Utilization, routed
     - 56.8%
     - 57.1%
     - 65%
   * - SRAM paths (estimates)
     - setup +175.3, hold +89.0 and +15.3 ps
     - setup +149.6, hold +89.0 and +15.3 ps
     - 0
   * - Timing models
     - 2,808 figures within 0.5 ps
     - 2,808 figures within 0.5 ps
     - 10 ps
   * - Coverage, mutants
     - 100% lines, 99.4% branches; 28 of 30, 20 of 20
     - bar met with the saturating arm excluded; 28 of 30, 20 of 20
     - 90%; 26 of 30, 14 of 20

The worst setup path is now the new average adder, from the active word
through the carry-save row to the average, at +45.0 ps. The lanes' paths
are unchanged. The clock slew rose because the added registers fill four
core_clk leaves to 35 sinks, the size of the fullest leaf of release 1.0.

What failed on the way
======================

- Structural comparison. Comparing the two synthesis netlists cone by
  cone by structure found 3,988 changed endpoints in every unit, because
  flat synthesis builds unchanged logic differently after any change (a
  NOR2 in one netlist, an AND2 of inverted inputs in the other, ahead of
  a lane's clock gate). Comparison by simulated values on 16,384 random
  patterns found the 95 endpoints that the change touches. The sign-off
  equivalence check then proved all 10,335 registers and 77 outputs.
- Comparison with the release 1.0 synthesis netlist. A gate reused from
  it (``u_regs._1201_``) was no longer in the routed database, because
  repair had rebuilt its cone. The comparison now reads the routed
  netlist itself.
- First layout without repair. Setup missed by 99 ps at SS. The new tail
  shifter's bank multiplexer hung 47 loads on one released inverter with a
  slew of 469 ps. Repair at global route mends it.
- Repair on all paths. Without the option that limits it to failing
  paths, repair resized 1,697 cells, most on paths that met, and left a
  lane path at +29.8 ps in the flow's report. Limited, it resized 49.
- Clock leaves. Taking the nearest register's leaf put 13 new registers
  on one leaf (43 sinks, 58 ps of slew at SS). Each leaf may now take
  sinks only up to the fullest leaf of release 1.0 (35).
- Names. The stage first created names with bare bus brackets, while the
  database keeps them escaped. The DEF then read them as buses, and the
  sign-off extraction left 127 nets at the new registers unannotated.
  The stage now escapes them.
- Start of the frozen comparison. The sign-off command's OpenROAD cannot
  read the layout tool's database (schema 0.139 against 0.129), so the
  ``[frozen]`` start is release 1.0's routed DEF.
- Make. A rule variable set for one ECO target reached the release 1.0
  stages that it depends on, and once made the ECO stage start from its
  own output; it found nothing to change and stopped with an error. The
  tool layer's commands now take the folder as an argument.

Checks seen to fail
===================

``make eco-views-same`` failed on a release 1.0 LEF with one more
obstruction layer (``LAYER V1``), and passed on the committed views.
``flow/eco_frozen.py --check`` failed on a configuration with one name
taken out of the except list, and passed on the committed one.

Not run or not judged
=====================

The 59 added registers are not on a scan chain. The testbench cannot see
the cycle in which a ring write takes effect, so the rule for a write at
the edge that starts the sweep is covered by the model's test and, to
within about 1.3 ns, by ``test=shift_edge``. DRC was sampled on 50 of 247
windows, and the SRAMs are abstracts in DRC and LVS and typical views in
timing and power, as in release 1.0.
