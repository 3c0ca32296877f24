..
   ===========================================================================
   r09_reset_pins.rst
   Reset pins in the timing models
   ===========================================================================

=============================================
R09 Reset pins in the timing models
=============================================

Up to R07 the timing models gave ``core_rst_n`` and ``ring_rst_n`` a setup
arc to their clock. The block bounds both resets with a maximum delay that
leaves out clock latency, and the arc took the internal latency to the
reset synchronizer off that bound, so the models allowed the parent up to
152 ps (``core_rst_n``) and 56 ps (``ring_rst_n``) more than the block.
The views check failed on these two pins, and they stood in the pending
list.

In commit 8c124ba the sessions that write the models set a false path
from both reset pins, so the models carry no arc on them. The integration
notes give each pin's budget at SS, TT and FF in the table "Asynchronous
reset pins". The views check now compares every port that has an arc
within 10 ps, checks that each reset pin of each model has no timing
group, and compares the routed macro's budget with the notes'.

The check was run on the R07 layout (``make views-check``) with the
models of R07 and with the new ones.

.. list-table:: Views check on the R07 layout
   :header-rows: 1

   * - Models
     - Compared figures
     - Largest difference on a port with an arc
     - Reset pins
     - Result
   * - R07 (setup arc on the resets)
     - 2,808
     - 0.5 ps
     - one timing group on each pin, at each corner
     - FAIL, 12 problems
   * - commit 8c124ba (no arc)
     - 2,808
     - 0.5 ps
     - no timing group; budgets equal to the notes within 0.1 ps
     - PASS

.. code-block:: text

   FAIL ss: core_rst_n carries 1 timing groups in .../enfield_dls_ss.lib; the notes state none
   FAIL ss: the view times core_rst_n at core_clk, rise setup (1040.2 ps); the notes state no arc
   FAIL ss: ring_rst_n carries 1 timing groups in .../enfield_dls_ss.lib; the notes state none
   FAIL ss: the view times ring_rst_n at ring_clk, rise setup (960.9 ps); the notes state no arc
   check_views: FAIL, 12 problems over 2808 compared figures at ss, tt, ff (tolerance 10 ps)

   ss     core_rst_n   core_clk      888.5      888.5     +0.0      0
   ss     ring_rst_n   ring_clk      904.8      904.8     +0.0      0
   check_views: PASS, 2808 figures within 10 ps at ss, tt, ff

After the M9 pitch changed (R10) the check failed once more, on the notes:
the routed budget of ``ring_rst_n`` had moved to 933.7 ps at SS against
904.8 ps in the notes. The notes were brought up to date from that run.
The pending row of the views check was removed.
