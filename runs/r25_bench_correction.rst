..
   ===========================================================================
   r25_bench_correction.rst
   Release 1.6: the bench's timed reads at any period, and its sign-off
   ===========================================================================

=============================================
R25 Bench correction and sign-off of release 1.6
=============================================

Release 1.6's layout (R23, second layout) met every target at 904.22 ps,
but the locked bench's run ``cases=eco/shift,compact_eco/meet`` failed at
that period, so bench, gatesim, coverage and mutants were open (R23, R24).
This run record covers the level's bench correction (plan, section 16.6;
design review, section 10), the evidence that it weakens nothing, a clean
rebuild of the level alone, and the level's sign-off on the unchanged
layout. The correction is commit ec63d8f; the sign-off ran on the files of
commit 6f45dea. Report excerpts are in ``r25_sweep.txt`` and
``r25_signoff.txt``.

The correction
==============

``low_power_fast/tb.patch`` is applied by ``make low-power-fast-sources``
to a copy of release 1.5's bench in ``build/low_power_fast/src/tb``, and
the level's design file names that copy. The RTL, the locked bench, the
cases and the workload don't change. ``signoff lock`` passes.

- A timed read's events are counted from the timing origin, the core edge
  32 edges (``TIMED_ORIGIN``) before E1, the first core edge after the
  request edge. E1 is taken from the request edge's time, the header plus
  70 ns, and the simulated ``core_clk`` period, which the bench measures
  between edges (at 905 ps the simulator's 1 ps precision gives 906 ps,
  and at 1017.25 ps it gives 1018 ps).
- The request edge must fall 0.1 to 0.9 into a ``core_clk`` cycle. The
  wait for such a header fails with its own message after 400 ring
  cycles.
- Every capture search of a case must return the case's first offset,
  and that offset must be 32, which the specification's ring-to-core
  latency gives (section 4.2, which now states it from E1). Each fails
  with its own message.
- ``+timed_trace`` prints each timed read's request phase and origin and
  each case word. Sign-off does not set it.

Period sweep
============

``make low-power-fast-bench-sweep`` (commit fe7181e, 4 threads, about a
minute) builds release 1.5's bench and the corrected bench on release
1.5's RTL and runs the ``meet`` case (``+cases=compact_eco/meet``) at 30
periods: 850 to 1100 ps in steps of 10 ps, and 904, 904.22, 905 and
1017.25 ps. The whole table is in ``r25_sweep.txt``.

- The corrected bench passes at all 30 points. Every capture search
  returns offset 32, in 33 timed reads a point.
- The admitted request phases span at least 0.45 of a cycle at every
  point but one: the narrowest are 0.11 to 0.56 at 890 ps and 0.38 to
  0.85 at 850 ps, and most points span about 0.1 to 0.9. At 1000 ps the
  ring period is 20 core periods, every phase is 0.800, and the table
  marks the point.
- The locked bench fails at 13 of the 30 points: 850, 860, 870, 904,
  904.22, 905, 930, 940, 980, 1000, 1010, 1040 and 1070 ps. At 1000 ps it
  stops on the watchdog, since no request edge ever falls into its window
  (finding BC-03).
- The two capture-cycle copies of ``dls_regs`` (``capture_lost`` and
  ``read_consumes``) fail the corrected bench at every point, at word 3
  of the ``meet`` case with "register 0c reads 0000, expected 0001", the
  word and message with which the locked bench fails them at 1017.25 ps.

Faulty copies of ``dls_regs``
=============================

The eight faulty copies are committed as patches
(``tests/cases/alert_faults/``). Each ran on the meet run and on the
alert run, with release 1.5's bench (with the word trace added by
``scripts/bench_variant.py``) at 1017.25 and 904.22 ps, and with the
corrected bench at 1017.25, 904.22, 850 and 1100 ps. The table gives the
case word at which each fails, as ``case:word``, and the message kind.
The corrected bench gives the locked bench's word and message kind at
1017.25 ps in all four of its points, for every copy on both runs.

.. list-table:: Faulty copies: failing word on the meet and alert runs
   :header-rows: 1

   * - Copy
     - Meet run, locked at 1017.25 ps and corrected at all four points
     - Alert run, the same
     - Locked bench at 904.22 ps, meet run
   * - ``clear_broken``
     - ``meet:4``, register 0c reads 0001, expected 0000
     - ``alert:35``, register 0c reads 0001, expected 0000
     - ``meet:4``, the same
   * - ``capture_lost``
     - ``meet:3``, register 0c reads 0000, expected 0001
     - passes
     - ``meet:3``, the same
   * - ``read_consumes``
     - ``meet:3``, register 0c reads 0000, expected 0001
     - passes
     - ``meet:3``, the same
   * - ``no_drop``
     - ``meet:2``, ALERT reads 0000 with the dropped request N core edges
       after the origin (header), expected 0001
     - ``alert:34``, register 0c reads 0000, expected 0001
     - ``meet:2``, the same with 79 edges after the header
   * - ``no_overrun``
     - ``meet:51``, ALERT reads 0000 with the overrun strobe N core edges
       after the origin (header), expected 0001
     - ``alert:54``, register 0c reads 0000, expected 0001
     - ``meet:51``, the same with 79 edges after the header
   * - ``no_reset``
     - passes
     - ``alert:181``, register 0c reads 0001, expected 0000
     - ``meet:129``, register 0c reads 0000, expected 0001
   * - ``write_clears``
     - passes
     - ``alert:42``, register 0c reads 0000, expected 0001
     - ``meet:129``, register 0c reads 0000, expected 0001
   * - ``any_read_clears``
     - ``meet:2``, ALERT reads 0000 with the dropped request N core edges
       after the origin (header), expected 0001
     - ``alert:34``, register 0c reads 0000, expected 0001
     - ``meet:129``, register 0c reads 0000, expected 0001

The last column shows finding BC-04: at 904.22 ps the locked bench fails
correct RTL at ``meet:129`` with "register 0c reads 0000, expected 0001",
so three copies that pass or fail elsewhere at 1017.25 ps fail there with
the same word and message as correct RTL. The alert run catches the six
copies that are not about the capture cycle, with both benches, at every
period run.

Checks of the correction
========================

- The port-level offset check failed on the copy of the corrected bench
  with the old origin (events counted from the header, made by
  ``scripts/bench_variant.py``) at 904.22 ps: "capture offset 78, where
  the ring-to-core handshake gives 32". It also fails on both
  capture-cycle copies at every sweep point (above).
- At 200 ps every request edge falls on a core edge. There the corrected
  bench failed with "timed read: no header in 400 ring cycles whose
  request edge falls 0.1 to 0.9 into a core_clk cycle".
- The corrected bench passed all twelve runs of the level's design file at
  1017.25 ps on release 1.5's RTL, as the locked bench does.
- ``scripts/bench_sweep.py`` failed (exit 1) when given 31 as the origin,
  with 30 problems ("offsets 32, not 31"); when the corrected bench was
  replaced by the locked one, where the 200 ps run did not end within
  120 s; and when the corrected bench was missing (43 runs could not be
  judged). ``scripts/bench_variant.py`` failed on a bench without the text
  that it replaces (the old-origin change on release 1.5's bench).

Clean rebuild of the level alone
================================

Commit 1b53fe8, which makes ``low-power-fast-signoff`` build release
1.5's layout that the ``frozen`` entry reads, was cloned fresh with an
empty build folder. ``make low-power-fast-signoff THREADS=8`` with an
empty ``HOME`` built release 1.5's patched sources, release 1.6's layout
and views, then release 1.5's layout to GDS, and ran release 1.6's
sign-off. It took 22.7 minutes and exited 0. ``frozen`` passed (4 of 4
items), and the run ended in SIGNOFF OPEN with 27 passed, since that
commit still had the locked bench and the four pending rows. The routed
DEFs and netlists of releases 1.5 and 1.6 equal those of R21 and R23
byte for byte. ``make fast-signoff`` now also builds release 1.1's routed
layout, which its ``frozen`` entry reads, and the gate tables of releases
1.5 and 1.6 build the reference DEF that they read.

Sign-off of release 1.6
=======================

With the level's bench and the four pending rows removed, ``signoff run
-j 8 signoff/enfield_dls_low_power_fast.toml --record`` on R23's layout
(routed DEF and netlist unchanged) ended as below, in 21.6 minutes. The
14 rows that it wrote into ``signoff.csv`` are R23's, figure for figure.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS enfield_dls_low_power_fast: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Function figures of release 1.6 beside release 1.5's
   :header-rows: 1

   * - Figure
     - Release 1.6 (R25, 904.22 ps)
     - Release 1.5 (R21, 1017.25 ps)
   * - Bench runs and items
     - 16 of 16 items; 2,294 decision cycles
     - 16 of 16; 2,294
   * - Gate simulation, both netlists, four starts
     - 24 of 24
     - 24 of 24
   * - Line coverage
     - 100% (860 of 860)
     - 100%
   * - Branch coverage
     - 99.7% (314 of 315)
     - 99.7%
   * - Mutants, all and control
     - 28 of 30, 20 of 20; the same two survivors
     - 28 of 30, 20 of 20

Every other figure is R23's: setup +43.6 ps at SS, hold +36.1 ps at SS
and +8.1 ps at FF, 17.73 mW on the workload, 17,496 um2 and 0.45% static
drop. The release run of this change is R26.
