..
   ===========================================================================
   r10_strap_pitch.rst
   Whole sign-off run with the 4.05 um M9 pitch
   ===========================================================================

=============================================
R10 M9 strap pitch for the row of copies
=============================================

The four-copy check (``make array-check``) found that the M9 supply
straps of neighbouring copies did not line up. At a pitch of 4.00 um the
die width of 182.25 um is not a whole number of pitches, so a chip grid on
M9 set from the west copy lay 1.75, 0.50 and 1.25 um off the straps of the
other three copies.

.. code-block:: text

   M9 seam 1: VDD at 179.810 and VSS at 184.060 are 4.250 um apart, straps inside a copy 2.000 um
   array_straps: FAIL, 6 problems
     M9 copy 1: the VDD grid of pitch 4.000 from copy 0 is +1.750 um off its VDD straps, 0.250 um from the centre of a VSS strap

The pitch is now 4.05 um, 45 straps of each net a copy, with the first
strap's centre 1.012 um from the die edge (commit 9471167). The gap across
a seam is then 2.025 um, the same as between the straps inside a copy,
and the outermost straps stay inside the core. Nothing else in the flow
changed.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout
of commit 79e2f4a with an empty build folder. It rebuilt the layout,
wrote the views, ran the project's checks and the whole sign-off run in
16.4 minutes, and ended in SIGNOFF PASS with 28 checks passed. The
``lock`` check printed N/A in that checkout, which has no locked files
beside it. Excerpts are in ``r10_signoff.txt``.

.. list-table:: R07 and R10
   :header-rows: 1

   * - Figure
     - R07 (4.00 um)
     - R10 (4.05 um)
   * - Setup slack at SS
     - +56.2 ps
     - +74.5 ps
   * - Hold slack at SS and FF
     - +34.5 and +10.3 ps
     - +38.0 and +11.5 ps
   * - ``core_clk`` insertion and skew at SS (own check)
     - 235.9 and 41.2 ps
     - 246.0 and 44.2 ps
   * - Static IR drop, VDD and VSS
     - 1.07% and 1.10%
     - 1.08% and 1.08%
   * - Power on the workload at TT
     - 36.0 mW
     - 36.1 mW
   * - Placed cells
     - 43,529
     - 43,669
   * - Global-route overflow
     - 0 (7 edges in reserve)
     - 0 (1 edge in reserve)
   * - Router, DRC and LVS violations
     - 0
     - 0
   * - Four-copy row
     - not run
     - 3 seams with no new DRC marker; M8 and M9 straps line up

The paths that start or end at an SRAM pin are estimates, because the
SRAMs have a typical timing view only, derated by 10% (``make
sram-paths``, one corner a session).

.. list-table:: Worst slack at SRAM pins in R10 (estimates)
   :header-rows: 1

   * - Check
     - From an SRAM output
     - Into an SRAM input
   * - Setup at SS
     - +583.5 ps
     - +175.3 ps
   * - Hold at SS
     - +195.9 ps
     - +89.0 ps
   * - Hold at FF
     - +181.4 ps
     - +15.3 ps

The worst FF hold into an SRAM (``u_ingest.port_data[70]`` to the write
data of ``u_cqi_mem0``) has 3.8 ps more slack than the macro's worst FF
hold (+11.5 ps), which lies on a scan path between two lane registers.
The SRAM paths are therefore not the worst of the macro at any check, but
the margin at FF hold is small.

Not checked or estimated:

- The DRC deck ran on 50 of the die's 247 windows, which is the sign-off
  command's sampling. DRC and LVS take the SRAMs as black boxes from their
  abstracts and do not see inside them.
- Power and IR drop take each SRAM's power from its Liberty view, about
  2.8 mW an instance on the workload, which is above every SRAM load of
  the specification (0.3 to 2.0 mW). The flow's own drop estimate uses the
  specification's loads.
- Two of the 30 drawn mutants survive (see the README).
