..
   ===========================================================================
   r18_release.rst
   Release 1.3 of the enfield_dls macro, with releases 1.0, 1.1 and 1.2
   ===========================================================================

=============================================
R18 Release 1.3
=============================================

Release 1.3 is commit cb16508. It was cloned fresh, with an empty build
folder. ``make signoff THREADS=8`` rebuilt release 1.0 from the RTL to the
GDS and views, ran the project's checks and release 1.0's whole sign-off
run; applied the release 1.1 patches, ran the ECO on the routed release
1.0 database, the same checks and the frozen-list check, and release
1.1's whole sign-off run; built release 1.2 in ``build/fast`` and ran its
checks and whole sign-off run; and built release 1.3 in ``build/compact``
from synthesis of the patched RTL to the GDS and views, ran its checks and
its whole sign-off run. It took 72.9 minutes and exited 0. ``signoff run
signoff/enfield_dls_compact.toml --release`` then ran on the same build;
it took 9.1 minutes and ended in SIGNOFF PASS with 30 checks passed and
nothing open. Excerpts are in ``r18_signoff.txt`` and ``r18_release.txt``.

.. code-block:: text

   SIGNOFF PASS enfield_dls: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_compact: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

All four layouts are the development builds' file for file: the routed
DEFs of release 1.0 (R12), of the release 1.1 ECO (R13), of release 1.2
(R15) and of release 1.3 (R17), and release 1.3's routed netlist, are
identical to those built before, so every figure of R17 repeated. The
``record`` check of release 1.3 compared its figures with the rows that
R17 wrote into ``runs/signoff.csv`` (16 of 16 items), and the committed
views of each release equal the rebuilt ones.

The project's checks passed on all four databases; release 1.3's:

.. list-table:: Project checks of release 1.3 in R18
   :header-rows: 1

   * - Check
     - Release 1.3
   * - ``core_clk`` insertion and skew at SS, all sinks
     - 223.3 and 25.2 ps, 10,363 sinks (the 90 spare flops included)
   * - SRAM paths (estimates): setup, hold at SS and FF
     - +165.2, +96.0, +15.3 ps
   * - SLVT share
     - 0 of 44,999
   * - Utilization against the level's cap
     - 72.7% (cap 74%)
   * - Pin offsets
     - 10 west and east pairs equal
   * - Spare cells
     - 45 groups, ties, fixed gates, flops on clock, scan enable and
       chains, 14.3 um coverage, 0.99% of the cell area
   * - Scan shift, eight chains, every register, balance within one
     - passed; 10,421 of 10,421 on the chains, 1,479 to 1,480 and 67
   * - Four-state reset, 12 runs
     - passed
   * - Timing models, 2,808 figures
     - within 10 ps, reset budgets as the notes' release 1.3 table
   * - Four copies in a row at 162.00 um
     - 3 seams with no new marker; straps line up

Releases 1.0, 1.1 and 1.2 gave the figures of R16 again: 246.0 and 44.2,
246.7 and 44.5, 234.2 and 40.5 ps of insertion and skew; 56.8%, 57.1%
and 56.7% utilization; 0%, 0% and 4.7% SLVT.
