..
   ===========================================================================
   r04_whole_signoff.rst
   Whole sign-off runs of the routed macro
   ===========================================================================

==========================
R04 Whole sign-off runs
==========================

``make signoff`` remakes every stage whose sources changed, runs the
project's four layout checks and then ``signoff run -j 8
signoff/enfield_dls.toml``. It was run twice on the layout of R03, each
whole run taking about 15 minutes on 8 threads. The second run was made
with ``SIGNOFF_ARGS=--record`` and wrote ``runs/signoff.csv``. Its output
is excerpted in ``r04_signoff.txt`` and the layout is shown in
``r04_layout.png``.

The first run failed equiv and rtl on two SRAM clock pins, and gatesim on
every run of the final netlist.

.. code-block:: text

   FAIL  equiv   fail macros: 2 of 551 macro inputs differ from the synthesised
                 netlist: u_thr_mem1.g_macro.u_macro/clk, u_rtx_mem.g_macro.u_macro/clk
   FAIL  gatesim fail final/case=workload: fails from seed1, seed2, seed3, ones:
                 BENCH FAIL at 6705.057 ns: grant beat 1 mismatch

The clock tree stage hangs each SRAM on a buffer of its own, driven from
the net above the nearest leaf buffer of the register tree. For
``u_thr_mem1`` and ``u_rtx_mem`` the nearest leaf lay behind a clock gate
(``u_slot_ctrl`` and the rate table of lane 3), so those SRAMs were clocked
only while that gate was open. A leaf now qualifies only if it reaches the
SRAM's own clock net through buffers alone, and the stage stops if an SRAM
still hangs on a gated branch. With that change equiv and gatesim passed in
an ``--only`` run, and rtl in the second whole run. The SRAMs' clock pins
arrive 206 to 215 ps after the edge at SS, within the spread of the
registers.

The table gives both whole runs.

.. list-table:: Whole runs
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Checks passed
     - 21
     - 25
   * - Checks failed
     - mutants, gatesim, equiv, rtl, crossings, power, ir, record
     - crossings, power, ir
   * - Setup slack (SS)
     - +54.5 ps
     - +67.6 ps
   * - Hold slack (FF)
     - +11.0 ps
     - +10.0 ps
   * - core_clk insertion and skew at SS, every sink
     - 234.6 ps, 21.8 ps
     - 233.0 ps, 21.6 ps
   * - Clock slew at registers, TT
     - 26.9 ps
     - 27.0 ps
   * - Cell area
     - 7,189 um2
     - 7,194 um2
   * - Wire length
     - 265,926 um
     - 266,066 um

The mutants check failed in the first run on 22 of 30 mutants caught and
passed in the second with the bench as committed since. The remaining
three failures are in ``signoff/pending``. Crossings lists none of the
ring handshake, its held data or the resets under ``[[crossing]]``; the
drafts are in the run's ``crossings/unlisted.toml``. Power and ir get no
workload, because the workload run fails on the final netlist at 4.07 ns:
the bench samples ``ingest_tready`` in one ``always @(negedge core_clk)``
block and checks the sample in another on the same edge, and in the power
check's build the check reads the sample of the edge before. The same
netlist passes all 24 gate-simulation runs. The flow's own estimate of
the static drop is 1.26% on VDD and 1.33% on VSS (R03).

No timing violation was left for the ECO stage, and ``make eco`` reported
nothing to mend. On a copy of the final database with ``ECO_HOLD_MARGIN=15``
it added 929 hold buffers, rerouted 1,853 nets with no router violation and
raised the worst hold slack from +10.7 to +16.3 ps, setup staying at +61.3
ps, in 9 s.

The project's own checks were each seen to fail on a bad input and on a
missing one, as the table shows.

.. list-table:: Layout checks on bad inputs
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``clock_tree_check.tcl``
     - ``u_rtx_mem`` clock pin moved to the port's net
     - FAIL, skew 214.4 ps
   * - ``slvt_share.py``
     - every RVT cell renamed to its SLVT twin
     - FAIL, 87.1% SLVT
   * - ``core_utilization.py``
     - outline with a die width of 180.0 um
     - FAIL, die differs from the outline
   * - ``pin_offsets.py``
     - ``strobe_out`` moved up by 0.048 um
     - FAIL, offset 7.884 against 7.836
   * - all four
     - DEF, SPEF, outline or pin order file missing
     - FAIL, names the file

The SDC sets no ``set_max_transition -clock_path``, so no clock-path slew
check was written; the clocks check holds register clock pins to 60 ps at
TT. Left unchecked: the sign-off power and drop, DRC outside the 50 of 247
windows that the deck sampled, crossings in the shift mode, and the port
timing of the Liberty views against the routed macro.
