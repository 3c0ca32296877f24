..
   ===========================================================================
   r26_release.rst
   Release run of commit 6f45dea: releases 1.0 to 1.6
   ===========================================================================

=============================================
R26 Release run with release 1.6 signed off
=============================================

Commit 6f45dea, which has release 1.6's bench correction (R25) and an
empty pending list, was cloned fresh with an empty build folder. ``make
signoff THREADS=8`` ran with an empty ``HOME``. It rebuilt and signed off
releases 1.0 to 1.5 as in R24, with release 1.4's DRC runs with seeds 1 to
3 and the window check. It then built release 1.6 from synthesis to GDS
with its views and picture, and ran the project's checks at 904.22 ps with
the drop-in against ``views_1.5/``. Next came the sweep of its bench's
timed reads (``make low-power-fast-bench-sweep``), and last release 1.6's
whole sign-off run. It took 177 minutes and exited 0.

``signoff run signoff/enfield_dls_low_power_fast.toml --release`` then ran
on the same build. It ended in SIGNOFF PASS in 20.5 minutes, with nothing
open (exit 0). Excerpts are in ``r26_signoff.txt`` and
``r26_release.txt``.

.. code-block:: text

   SIGNOFF PASS enfield_dls: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS enfield_dls_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS enfield_dls_compact_eco: 31 passed; not applicable: antenna, levels, faults
   drc_windows: 628 of 628 new shapes lie in a drawn window
   SIGNOFF PASS enfield_dls_low_power: 30 passed; not applicable: frozen, antenna, levels, faults
   bench_sweep: PASS
   SIGNOFF PASS enfield_dls_low_power_fast: 31 passed; not applicable: antenna, levels, faults

   --release:
   SIGNOFF PASS enfield_dls_low_power_fast: 31 passed; not applicable: antenna, levels, faults

All seven layouts are the development builds' file for file. The routed
DEFs and netlists of release 1.0 (R12), of the release 1.1 ECO (R13), of
release 1.2 (R15), of release 1.3 (R17), of release 1.4 (R19), of release
1.5 (R21) and of release 1.6 (R23, second layout) are identical to those
built before. Each release's ``record`` check compared its figures with
its rows in ``runs/signoff.csv`` (16 of 16 items each), so every figure of
R23 and R25 repeated. The sweep's report is R25's line for line
(``r25_sweep.txt``).

Release 1.6's project checks passed with R24's figures:

- ``core_clk`` insertion 234.9 ps and skew 48.6 ps over 10,364 sinks;
- SLVT 1,527 of 43,963 logic cells (3.5%);
- utilization 72.1% against the cap of 74%;
- 45 spare-cell groups of 12 cells, none taken;
- 10,422 of 10,422 scan-capable registers on the chains, core_clk chains
  of 1,479 and 1,480 flops, every chain shifted;
- the four-state reset runs, the timing models, the four-copy row, and
  the drop-in against ``views_1.5/``.

Release 1.6 is signed off, with SIGNOFF PASS in both the ``make signoff``
run and the release run. Its function figures are R25's: bench 16 of 16
items, gate simulation 24 of 24, 100% of lines, 99.7% of branches, and 28
of 30 and 20 of 20 mutants.
