..
   ===========================================================================
   r05_frozen_rtl_signoff.rst
   Whole sign-off run on the frozen RTL
   ===========================================================================

===========================================
R05 Whole sign-off run on the frozen RTL
===========================================

The RTL was frozen at commit aae3d20 after two changes that the first
whole runs called for: the ``grant_tlast`` reset (found by the four-state
reset check) and the test-mode reset select built from a kit AND-OR cell.
The crossings check of R04 had listed ``core_rst_n`` reaching 1,822
registers in ``func``. Synthesis had built the select as an OA222 with a
consensus term, ``(rst_n | QN)``, so the pin stayed in the reset's logic
where case analysis on ``test_mode`` = 0 cannot remove it. The crossings
were listed in the configuration at the same time.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then rebuilt every stage
from the frozen RTL at commit b0480f0 and ran the whole sign-off, about 18
minutes. Excerpts are in ``r05_signoff.txt`` and the layout in
``r05_layout.png``.

Crossings, power and ir now passed, and failed only on their pending rows,
which had nothing left under them. Gate simulation failed every run.

.. code-block:: text

   fail synth/case=workload: fails from seed3: BENCH FAIL at 2.545 ns:
        unexpected grant beat eos last=1 slot=24041 grants=8 passes=3

From a random start the grant port register can hold a valid beat until
the reset has reached the port gate, two edges after the fall of
``core_rst_n``. The bench judged outputs from the fall itself. It now
judges them from the second edge, as the specification gates the
handshakes (commit cb9afb6), and ``signoff run --only gatesim`` passed 24
of 24 runs on the synthesized and the final netlists. The project's reset
check failed in this run because its simulator file list lacked the kit's
AO cell models. It passed all 12 runs once they were added (commit
905b1b4).

The table compares this run with the second run of R04.

.. list-table:: R04 and R05
   :header-rows: 1

   * - Figure
     - R04, second run
     - R05
   * - Checks failed
     - crossings, power, ir
     - gatesim (bench, since fixed); pending rows of crossings, power, ir
   * - Setup slack, SS
     - +67.6 ps
     - +56.2 ps
   * - Hold slack, FF
     - +10.0 ps
     - +10.3 ps
   * - core_clk insertion and skew at SS, every sink
     - 233.0 ps, 21.6 ps
     - 235.9 ps, 41.2 ps
   * - Clock slew at registers, TT
     - 27.0 ps
     - 27.8 ps
   * - Placed cells
     -
     - 43,529
   * - Cell area
     - 7,194 um2
     - 7,228 um2
   * - Wire length
     - 266,066 um
     - 259,893 um
   * - Power, workload at TT
     - not run
     - 36.0 mW
   * - Static IR drop, VDD and VSS
     - not run
     - 1.07% and 1.10%

The skew of the project's clock-tree check rose from 21.6 to 41.2 ps,
still within 80 ps. It counts the SRAM clock pins, while the sign-off
figure over registers alone is 18.5 ps.

The new check of the Liberty views (``make views-check``) found every data
port within 0.52 ps of the routed macro at SS, TT and FF, and the two reset
ports 39 to 152 ps apart. Both resets are bounded with ``set_max_delay
-ignore_clock_latency``, which leaves out the clock latency inside the
macro, while a Liberty setup arc always counts it. That item stays in
``signoff/pending``.
