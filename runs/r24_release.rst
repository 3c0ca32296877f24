..
   ===========================================================================
   r24_release.rst
   Release run of commit 48356a1: releases 1.0 to 1.6
   ===========================================================================

=============================================
R24 Release run with release 1.6
=============================================

Commit 48356a1 was cloned fresh, with an empty build folder. ``make
signoff THREADS=8`` rebuilt and signed off releases 1.0 to 1.5 as in R22,
with release 1.4's DRC runs with seeds 1 to 3 and the window check. It
then built release 1.6 in ``build/low_power_fast`` from synthesis to GDS,
views and picture, ran the project's checks there at 904.22 ps with the
drop-in against ``views_1.5/``, and release 1.6's whole sign-off run. It
took 155 minutes and exited 0. Release 1.6's run ends in SIGNOFF OPEN,
which does not fail the target. ``signoff run
signoff/enfield_dls_low_power_fast.toml --release`` then ran on the same
build and ended in SIGNOFF FAIL (exit 1, 18 minutes): a release run
allows nothing open, so the four pending items of release 1.6 count as
failures there, and the other 27 checks passed. Excerpts are in ``r24_signoff.txt``
and ``r24_release.txt``.

.. code-block:: text

   SIGNOFF PASS enfield_dls: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_compact_eco: 31 passed; not applicable: antenna, levels, faults
   drc_windows: 628 of 628 new shapes lie in a drawn window
   SIGNOFF PASS enfield_dls_low_power: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN enfield_dls_low_power_fast (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults

All seven layouts are the development builds' file for file. The routed
DEFs and netlists of release 1.0 (R12), of the release 1.1 ECO (R13), of
release 1.2 (R15), of release 1.3 (R17), of release 1.4 (R19), of release
1.5 (R21) and of release 1.6 (R23, second layout) are identical to those
built before. Releases 1.0 to 1.5 therefore rebuild byte for byte with the
flow changes of release 1.6, whose settings are off for them, and every
figure of R23 repeated. Release 1.6's ``record`` check compared its
figures with the rows that R23 wrote into ``runs/signoff.csv`` (16 of 16
items). The committed views of each release equal the rebuilt ones. The
power split of release 1.6's run is R23's line for line.

Release 1.6's project checks passed:

.. list-table:: Project checks of release 1.6 in R24
   :header-rows: 1

   * - Check
     - Release 1.6
   * - ``core_clk`` insertion and skew at SS, all sinks
     - 234.9 and 48.6 ps, 10,364 sinks
   * - SRAM paths (estimates): setup, hold at SS and FF
     - +57.6, +93.3, +7.3 ps
   * - SLVT share
     - 1,527 of 43,963 (3.5%)
   * - Utilization against release 1.3's cap
     - 72.1% (cap 74%)
   * - Pin offsets
     - 10 west and east pairs equal
   * - Spare cells
     - release 1.3's 45 groups and rules
   * - Scan shift, eight chains, every register, balance within one
     - 10,422 of 10,422 on the chains
   * - Four-state reset, 12 runs at 904.22 ps
     - passed
   * - Timing models, 2,808 figures
     - within 10 ps
   * - Four copies in a row at 162.00 um
     - 3 seams with no new marker; straps line up
   * - Drop-in against ``views_1.5/``
     - outline, 240 signal and 2 supply pins, pin order equal

Release 1.6 is not signed off. Its sign-off leaves open the locked
bench's ``meet`` run, which fails at 904.22 ps on the RTL and both
netlists, and coverage and mutants, which need every run to pass (R23;
plan, section 16.5).
