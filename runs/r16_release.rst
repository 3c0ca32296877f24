..
   ===========================================================================
   r16_release.rst
   Release 1.2 of the enfield_dls macro, with releases 1.0 and 1.1
   ===========================================================================

=============================================
R16 Release 1.2
=============================================

Release 1.2 is commit fdeb837. It was cloned fresh, with an empty build
folder. ``make signoff THREADS=8`` rebuilt release 1.0 from the RTL to the
GDS and its views, ran the project's checks and release 1.0's whole
sign-off run; applied the release 1.1 patches, ran the ECO on the routed
release 1.0 database, the same checks and the frozen-list check on the
ECO database, and release 1.1's whole sign-off run; and then built
release 1.2 in ``build/fast`` from synthesis of the patched RTL to the
GDS and views, ran the project's checks on it and release 1.2's whole
sign-off run. It took 60.3 minutes and exited 0. ``signoff run
signoff/enfield_dls_fast.toml --release`` then ran on the same build in
16.8 minutes and ended in SIGNOFF PASS with 31
checks passed and nothing open. Excerpts are in ``r16_signoff.txt`` and
``r16_release.txt``.

.. code-block:: text

   SIGNOFF PASS enfield_dls: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_fast: 31 passed; not applicable: antenna, levels, faults   (--release)

All three layouts are the development builds' file for file: the routed
DEFs of release 1.0 (R12), of the release 1.1 ECO (R13) and of release
1.2 (R15) are identical to those built before, so the flow changes of the
grade left releases 1.0 and 1.1 as they were (finding SG-05), and every
figure of R15 repeated. The ``lock`` checks compared the locked RTL,
testbench, release 1.1 patches and cases and both levels' limits; the
``record`` checks found each release's figures within 2% of
``runs/signoff.csv``; and the committed views of each release equal the
rebuilt ones.

The project's checks passed on all three databases:

.. list-table:: Project checks in R16
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - ``core_clk`` insertion and skew at SS, all sinks
     - 246.0 and 44.2 ps, 10,214 sinks
     - 246.7 and 44.5 ps, 10,273 sinks
     - 234.2 and 40.5 ps, 10,273 sinks
   * - SRAM paths (estimates): setup, hold at SS and FF
     - +175.3, +89.0, +15.3 ps
     - +149.6, +89.0, +15.3 ps
     - +88.3, +105.9, +16.1 ps
   * - SLVT share
     - 0%
     - 0%
     - 4.7%
   * - Utilization
     - 56.8%
     - 57.1%
     - 56.7%
   * - Scan shift, eight chains
     - passed
     - passed (release 1.0's chains)
     - passed; every scan flop on a chain, chains of 1,466 to 1,467
   * - Four-state reset, 12 runs
     - passed
     - passed
     - passed
   * - Timing models, 2,808 figures
     - within 10 ps
     - within 10 ps
     - within 10 ps, reset budgets as the notes' release 1.2 table
   * - Four copies in a row
     - passed
     - passed
     - passed
   * - Abstract and pin order
     -
     - equal to release 1.0's
     - outline, pins and pin order equal to release 1.1's

Not applicable in every release: ``antenna`` (the kit has no antenna
rules), ``levels`` (the SRAMs are the kit's macros) and ``faults`` (the
project lists no fault of its own); for release 1.0 also ``frozen``. Left
to the command's sampling or estimates, as before: DRC on 50 of 247
windows, the SRAMs as abstracts in DRC and LVS, and their typical views in
timing and power.

The landing checks ran after the release on clean clones with an empty
home folder: on 1d8e5dd (the R16 record) 17 steps passed in 20.8
minutes, and on 92419ff, which runs the two mutant proofs beside the
other steps, 17 passed in 12.0 minutes.
