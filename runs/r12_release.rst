..
   ===========================================================================
   r12_release.rst
   Release 1.0 of the enfield_dls macro
   ===========================================================================

=============================================
R12 Release 1.0
=============================================

Release 1.0 is commit f0ab8fc. From a clean checkout of that commit with
an empty build folder, ``make signoff THREADS=8`` rebuilt every stage from
the RTL to the GDS and the hand-off views, ran the project's checks and
the whole sign-off run in 15.4 minutes, and ended in SIGNOFF PASS with 30
checks passed. ``signoff run signoff/enfield_dls.toml --release`` then
ran on the same build in 12.6 minutes and ended in SIGNOFF PASS with 30
checks passed and nothing open. The pending list is empty. Excerpts are
in ``r12_signoff.txt`` and ``r12_release.txt``.

.. code-block:: text

   SIGNOFF PASS enfield_dls: 30 passed; not applicable: frozen, antenna, levels, faults

The layout is the one of R10, file for file (the DEF and the picture are
identical), and every figure of R10 repeated. The ``lock`` check compared
the locked limits, and the ``record`` check found the 16 recorded figures
within 2% of ``runs/signoff.csv``. The committed views equal the rebuilt
ones.

The project's checks all passed: the clock tree (246.0 ps insertion,
44.2 ps skew), the SRAM paths, the SLVT share (0%), utilization (56.8%),
the west and east pin offsets, the scan shift through the eight chains,
the four-state reset runs, the timing models (2,808 figures within 10 ps,
reset pins as the integration notes state) and the row of four copies.

Not applicable: ``frozen`` (no frozen layout is configured), ``antenna``
(the kit has no antenna rules), ``levels`` (the SRAMs are the kit's
macros) and ``faults`` (the project lists no fault of its own). Left to
the command's sampling or estimates, as in R10: DRC on 50 of 247 windows,
the SRAMs as abstracts in DRC and LVS, and their typical views in timing
and power.
