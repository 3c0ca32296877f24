..
   ===========================================================================
   r22_release.rst
   Release 1.5 of the enfield_dls macro, with releases 1.0 to 1.4
   ===========================================================================

=============================================
R22 Release 1.5
=============================================

Release 1.5 is commit 17dbfac. It was cloned fresh, with an empty build
folder. ``make signoff THREADS=8`` rebuilt and signed off releases 1.0 to
1.4 as in R20, with release 1.4's DRC runs with seeds 1 to 3 and the
window check, then built release 1.5 in ``build/low_power`` from
synthesis of its patched RTL to GDS, views and picture, ran release
1.3's checks there with the drop-in against ``views_1.4/``, and release
1.5's whole sign-off run. It took 133 minutes and exited 0. ``signoff run
signoff/enfield_dls_low_power.toml --release`` then ran on the same
build; it took 19 minutes and ended in SIGNOFF PASS with 30 checks
passed and nothing open. Excerpts are in ``r22_signoff.txt`` and
``r22_release.txt``.

.. code-block:: text

   SIGNOFF PASS enfield_dls: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_compact_eco: 31 passed; not applicable: antenna, levels, faults
   drc_windows: 628 of 628 new shapes lie in a drawn window
   SIGNOFF PASS enfield_dls_low_power: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_low_power: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

All six layouts are the development builds' file for file: the routed
DEFs and netlists of release 1.0 (R12), of the release 1.1 ECO (R13), of
release 1.2 (R15), of release 1.3 (R17), of release 1.4 (R19) and of
release 1.5 (R21) are identical to those built before, so every figure of
R21 repeated. The ``record`` check of release 1.5 compared its figures
with the rows that R21 wrote into ``runs/signoff.csv`` (16 of 16 items),
and the committed views of each release equal the rebuilt ones. The
power split of the release run (``scripts/power_split.py``) is R21's line
for line, each SRAM's clock rate equal to its chip-enable duty.

The project's checks passed on all six databases; release 1.5's:

.. list-table:: Project checks of release 1.5 in R22
   :header-rows: 1

   * - Check
     - Release 1.5
   * - ``core_clk`` insertion and skew at SS, all sinks
     - 247.0 and 42.9 ps, 10,364 sinks
   * - SRAM paths (estimates): setup, hold at SS and FF
     - +181.8, +105.8, +17.8 ps
   * - SLVT share
     - 0 of 44,275
   * - Utilization against release 1.3's cap
     - 72.4% (cap 74%)
   * - Pin offsets
     - 10 west and east pairs equal
   * - Spare cells
     - release 1.3's 45 groups and rules
   * - Scan shift, eight chains, every register, balance within one
     - 10,422 of 10,422 on the chains (given as 10,421 until release
       1.6's review; the ``ALERT`` flag is a register of its own here)
   * - Four-state reset, 12 runs
     - passed
   * - Timing models, 2,808 figures
     - within 10 ps
   * - Four copies in a row at 162.00 um
     - 3 seams with no new marker; straps line up
   * - Drop-in against ``views_1.4/``
     - LEF (2,055 lines) and pin order (241 lines) equal
