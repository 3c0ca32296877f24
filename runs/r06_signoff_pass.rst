..
   ===========================================================================
   r06_signoff_pass.rst
   Whole sign-off run with the verdict SIGNOFF PASS
   ===========================================================================

==========================================
R06 Whole sign-off run: SIGNOFF PASS
==========================================

After the bench fix of R05 and the renaming of two tool-layer names, ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` rebuilt every stage from the
frozen RTL at commit 1cd3db0 and ran the project's checks and the whole
sign-off, in 22.5 minutes. The sign-off command gave its verdict:

.. code-block:: text

   SIGNOFF PASS enfield_dls: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The layout came out identical to R05, since every stage repeats exactly at
a fixed thread count, and ``runs/signoff.csv`` was rewritten with the same
figures. Excerpts are in ``r06_signoff.txt``. The placement, coloured by
unit, is in ``r06_place.png``.

Of the project's checks, the clock tree, SLVT share, utilization, pin
offsets, scan shift on the routed netlist and the four-state reset run
passed. The check of the Liberty views failed on the two reset ports, as
in R05, so ``make signoff`` exits 1 and the macro is not signed off.

.. code-block:: text

   FAIL ss: core_rst_n at core_clk, rise setup differs by +151.8 ps (macro 888.5, view 1040.2)
   FAIL ss: ring_rst_n at ring_clk, rise setup differs by +56.1 ps (macro 904.8, view 960.9)
   check_views: FAIL, 6 problems over 2814 compared figures at ss, tt, ff (tolerance 10 ps)

The differences equal the clock latency at the reset synchronizers' first
flops (151.8 ps and 56.1 ps at SS). The block bounds both reset pins with
``set_max_delay -ignore_clock_latency``, as the sign-off rules ask for an
asynchronous input, and a Liberty setup arc always includes the latency.
A parent that bounds the pins the same way must take the view's figure
less the macro's insertion delay. The item stays in ``signoff/pending``.

The table gives the main figures.

.. list-table:: R06 figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, func
     - +56.2 ps
   * - Hold slack at SS and FF
     - +34.5 ps and +10.3 ps
   * - Setup slack at SS, shift
     - +3,432 ps
   * - core_clk insertion and skew at SS, all sinks
     - 235.9 ps and 41.2 ps
   * - Port register skew at SS
     - 8.8 ps (limit 50.9 ps)
   * - Clock slew at TT
     - 27.8 ps (limit 60 ps)
   * - Placed cells, cell area
     - 43,529, 7,228 um2
   * - Utilization
     - 56.7%
   * - Wire length, vias
     - 259,893 um, 436,483
   * - Router and DRC violations
     - 0 and 0
   * - Power on the workload at TT
     - 36.0 mW, of which 27.7 mW in the SRAMs
   * - Static IR drop
     - 1.07% VDD, 1.10% VSS
   * - Lines and branches covered
     - 100% and 99.4%
   * - Mutants caught
     - 26 of 30, 20 of 20 in control logic

A better test for the surviving served-bytes mutant was added after this
run (two slots at the end of the ``directed`` case); a separate mutant run
is recorded in the README.
