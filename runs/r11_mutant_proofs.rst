..
   ===========================================================================
   r11_mutant_proofs.rst
   Proofs that the two surviving mutants change no output
   ===========================================================================

=============================================
R11 Proofs of the surviving mutants
=============================================

Two of the 30 mutants that the sign-off mutant check draws survive every
bench run (R07 and R10). The bench observes the ports only, and neither
mutant reaches a port by reasoning, so no test can catch them. The
sign-off command's own proof of such mutants did not finish within its
time on the whole macro.

``make mutant-proof`` (``scripts/mutant_proof/``) proves each mutated
design equal to the original over the states reachable from reset, with
Yosys and ABC (signal correspondence, then property-directed
reachability). The mutants are applied to a copy of the RTL in the build
folder from patches in ``tests/cases/``. Each proof takes a cut of the
design with free inputs, free clocks and clock gates modelled as their
latches, and fails on a counterexample, a time-out or an unknown answer.
The run below was made on commit 9edbe3f with the proof scripts added.

.. list-table:: Proofs
   :header-rows: 1

   * - Mutant
     - Proof
     - Cut
     - Result
     - Time
   * - ``dls_regs.sv:187``, entry 10 resets to a shift of 2
     - ``regs_reset``
     - register file; outputs equal except that shift, beside a zero
       mantissa
     - proved
     - 1 s
   * -
     - ``lane_table``
     - one lane tile, with input tables so related
     - proved
     - 12 s
   * -
     - ``sequencer_table``
     - sequencer, with rate tables so related
     - proved
     - 49 s
   * - ``dls_ring_node.sv:128``, write data captured on reads too
     - ``ring_wdata``
     - ring node and register file
     - proved
     - 155 s

The three proofs of the first mutant chain from the register file through
the nine lane tiles to the sequencer, the only readers of the staged and
copied rate tables, and assume nothing beyond clocks that start low. The
proof of the second mutant assumes the functional mode: ``scan_en`` low,
at least two ``core_clk`` edges between ``ring_clk`` edges (about 19 in
the design), and both resets asserted at the start for at least five
``ring_clk`` edges. Without any one of these the mutant is seen in the
staged table, so it is not equivalent in the shift mode or with a ring
clock near the core clock.

The ring proof was run once on a mutant that never loads the high write
byte, which does change writes. ABC found the difference in frame 61,
and the target failed.

.. code-block:: text

   ring_wdata: PASS in 155 s (511 register bits paired)
   regs_reset: PASS in 1 s (446 register bits paired)
   lane_table: PASS in 12 s (666 register bits paired)
   sequencer_table: PASS in 49 s (1795 register bits paired)
   mutant proofs passed: ring_wdata regs_reset lane_table sequencer_table

   Output 0 of miter "build/mutant_proof_bad/ring_wdata/miter" was asserted in frame 61.
   ring_wdata: FAIL in 35 s (503 register bits paired)

The sign-off mutant check still counts both as survivors, since the proof
is the project's own. ``make ci`` runs the proofs.
