..
   ===========================================================================
   r28_release.rst
   Release run of commit a743949: releases 1.0 to 1.7
   ===========================================================================

=============================================
R28 Release run with release 1.7
=============================================

Commit a743949, which has release 1.7's level, views, configuration and
record rows (R27), was cloned fresh with an empty build folder. ``make
signoff THREADS=8`` ran with an empty ``HOME``. It rebuilt and signed off
releases 1.0 to 1.6 as in R26, with release 1.4's DRC runs with seeds 1 to
3 and the window check, and release 1.6's sweep of its bench's timed
reads. It then built release 1.7 from synthesis to GDS with its views and
picture, ran the project's checks with the column forms of the
pin-offset and four-copy checks and the check of the IR feed points, and
last release 1.7's whole sign-off run. It took 195 minutes and exited 0.

``signoff run signoff/enfield_dls_column.toml --release`` then ran on the
same build. It ended in SIGNOFF PASS in 19.4 minutes, with nothing open
(exit 0). Excerpts are in ``r28_signoff.txt`` and
``r28_release.txt``.

.. code-block:: text

   SIGNOFF PASS enfield_dls: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_compact_eco: 31 passed; not applicable: antenna, levels, faults
   drc_windows: PASS
   SIGNOFF PASS enfield_dls_low_power: 30 passed; not applicable: frozen, antenna, levels, faults
   bench_sweep: PASS
   SIGNOFF PASS enfield_dls_low_power_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_column: 30 passed; not applicable: frozen, antenna, levels, faults

   --release:
   SIGNOFF PASS enfield_dls_column: 30 passed; not applicable: frozen, antenna, levels, faults

All eight layouts are the development builds' file for file. The routed
DEFs and netlists of release 1.0 (R12), of the release 1.1 ECO (R13), of
release 1.2 (R15), of release 1.3 (R17), of release 1.4 (R19), of release
1.5 (R21), of release 1.6 (R23, second layout) and of release 1.7 (R27)
are identical to those built before, and the rebuilt text views of
release 1.7 equal ``views_1.7/`` below their headers.

Each release's ``record`` check compared its figures with its rows in
``runs/signoff.csv`` (16 of 16 items each), so every figure of R27
repeated. Release 1.7's project checks passed with R27's figures:

- ``core_clk`` insertion 251.5 ps and skew 64.7 ps over 10,364 sinks;
- SRAM paths, SLVT 0 of 44,689 logic cells, utilization 72.6%;
- 45 spare-cell groups, none taken;
- 10,422 of 10,422 scan-capable registers on the chains, every chain
  shifted;
- the twelve four-state reset runs and the timing models (2,808 figures
  within 10 ps);
- the column forms: 10 north and south pin pairs at one x, and four
  copies north to south with 3 seams clean (383 s), the M9 straps meeting
  and the ring and strobe pins landing at each;
- the 104 and 108 feed points on the routed DEF's straps.

Release 1.7 is signed off, with SIGNOFF PASS in both the ``make signoff``
run and the release run.
