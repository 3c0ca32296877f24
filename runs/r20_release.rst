..
   ===========================================================================
   r20_release.rst
   Release 1.4 of the enfield_dls macro, with releases 1.0 to 1.3
   ===========================================================================

=============================================
R20 Release 1.4
=============================================

Release 1.4 is commit f1dc2bd. It was cloned fresh, with an empty build
folder. ``make signoff THREADS=8`` rebuilt and signed off releases 1.0 to
1.3 as in R18, then made release 1.4 on release 1.3's routed database in
``build/compact_eco`` (plan, patch timing, cut, scratch route, splice,
final database, GDS, views and picture), ran release 1.3's checks there
with the taken spare cells, the drop-in against ``views_1.3/`` and the
shapes per layer, release 1.4's whole sign-off run, and the three DRC runs
with seeds 1 to 3 with the window check. It took 101 minutes and exited
0. ``signoff run signoff/enfield_dls_compact_eco.toml --release`` then ran
on the same build; it took 15 minutes and ended in SIGNOFF PASS with 31
checks passed and nothing open. Excerpts are in ``r20_signoff.txt`` and
``r20_release.txt``.

.. code-block:: text

   SIGNOFF PASS enfield_dls: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_compact_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_compact_eco: 31 passed; not applicable: antenna, levels, faults   (--release)
   drc_windows: 628 of 628 new shapes lie in a drawn window

All five layouts are the development builds' file for file: the routed
DEFs and netlists of release 1.0 (R12), of the release 1.1 ECO (R13), of
release 1.2 (R15), of release 1.3 (R17) and of release 1.4 (R19) are
identical to those built before, so release 1.3's routed DEF, release
1.4's frozen start, is R17's (finding MO-02), and every figure of R19
repeated. The ``record`` check of release 1.4 compared its figures with
the rows that R19 wrote into ``runs/signoff.csv`` (16 of 16 items), and
the committed views of each release equal the rebuilt ones.

The project's checks passed on all five databases; release 1.4's:

.. list-table:: Project checks of release 1.4 in R20
   :header-rows: 1

   * - Check
     - Release 1.4
   * - ``core_clk`` insertion and skew at SS, all sinks
     - 223.3 and 25.2 ps, 10,363 sinks
   * - SRAM paths (estimates): setup, hold at SS and FF
     - +165.2, +96.0, +15.3 ps
   * - SLVT share
     - 0 of 44,999
   * - Utilization against release 1.3's cap
     - 72.7% (cap 74%)
   * - Pin offsets
     - 10 west and east pairs equal
   * - Spare cells with the taken list
     - 15 taken cells drive their nets with their unused inputs on their
       own group's tie; the rest as release 1.3; 346 gates and 89 flops
       left
   * - Scan shift, eight chains, every register, balance within one
     - passed on release 1.3's chains; 10,421 of 10,421 on the chains
   * - Four-state reset, 12 runs
     - passed
   * - Timing models, 2,808 figures
     - within 10 ps
   * - Four copies in a row at 162.00 um
     - 3 seams with no new marker; straps line up
   * - Drop-in against ``views_1.3/``
     - LEF (2,055 lines) and pin order (241 lines) equal; SS, TT and FF
       arcs within 1 ps
   * - Shapes per layer against release 1.3
     - 310 added and 47 removed, V5 to M9 unchanged
