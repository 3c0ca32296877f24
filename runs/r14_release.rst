..
   ===========================================================================
   r14_release.rst
   Release 1.1 of the enfield_dls macro
   ===========================================================================

=============================================
R14 Release 1.1
=============================================

Release 1.1 is commit de83827. It was cloned fresh, with an empty build
folder. ``make signoff THREADS=8`` rebuilt release 1.0 from the RTL to the
GDS and its views, ran the project's checks and release 1.0's whole
sign-off run, then applied the release 1.1 patches, ran the ECO on the
routed release 1.0 database, the same checks and the frozen-list check on
the ECO database, and release 1.1's whole sign-off run. It took 31.9
minutes and exited 0. ``signoff run signoff/enfield_dls_eco.toml
--release`` then ran on the same build in 14.5 minutes and ended in
SIGNOFF PASS with 31 checks passed and nothing open. The last line is the
release run's. Excerpts are in ``r14_signoff.txt`` and ``r14_release.txt``.

.. code-block:: text

   SIGNOFF PASS enfield_dls: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_eco: 31 passed; not applicable: antenna, levels, faults

Both layouts are those of R12 and R13 file for file: the routed DEFs of
release 1.0 and of the ECO are identical to the development build's, and
every figure of R13 repeated. The ``lock`` check compared the locked RTL,
testbench, cases and limits, the ``record`` checks found both releases'
figures within 2% of ``runs/signoff.csv``, and the committed views of
each release equal the rebuilt ones.

The project's checks passed on both databases: the clock tree (246.0 and
246.7 ps insertion, 44.2 and 44.5 ps skew), the SRAM paths, the SLVT
share (0%), utilization, the west and east pin offsets, the scan shift
through the eight chains, the four-state reset runs, the timing models
(2,808 figures within 10 ps), the row of four copies, and for release 1.1
the equality of its LEF and pin order with release 1.0's and the frozen
exception list against the ECO stage's report.

Not applicable: ``antenna`` (the kit has no antenna rules), ``levels``
(the SRAMs are the kit's macros), ``faults`` (the project lists no fault
of its own), and for release 1.0 ``frozen``. Left to the command's
sampling or estimates, as before: DRC on 50 of 247 windows, the SRAMs as
abstracts in DRC and LVS, and their typical views in timing and power.
