..
   ===========================================================================
   r02_first_layout.rst
   First clock tree, route and fill of the 9-lane macro
   ===========================================================================

=======================================
R02 First clock tree, route and fill
=======================================

The placed 9-lane macro was taken through the new back-end stages: clock
trees, repair after the tree at SS and FF, global route with repair,
detailed route, fill and extraction. Each stage took under 20 s on 8
threads, and ``make final`` from the netlist about 45 s. The layout was
then judged with ``signoff run signoff/enfield_dls.toml --only
timing,layout --out build/signoff-r1``. Four faults were found on the way,
each at the stage that shows it first.

The layout's constraints leave ``scan_en`` free, so that repair sees the
chain links, whose hold counts in the shift mode. Freed only after the
tree, the port's net was still the chain of ``max_cap`` buffers that
placement had left while the port was under case analysis, ten buffers
deep and 1.3 ns long. The first timed view read a worst setup slack of
-986 ps on the clock gates' test pins. The port is now freed in placement
too, where ``repair_design`` builds a timed tree of eight levels.

.. code-block:: text

   305.2  528.8 ^ input external delay
   ...
   143.4 1948.5 ^ max_cap552/Y (BUFx3_ASAP7_75t_R)
   6.3 1954.7 ^ u_regs.g_rate[12].u_gate.u_icg/SE (ICGx6p67DC_ASAP7_75t_R)
   -986.3   slack (VIOLATED)

The first detailed route left 431 violations, all M8 spacing between the
grid's bars and the M8 landing pads of the rail stacks. pdngen places a
horizontal strap by its centre, and the offset had been written for its
lower edge, so each bar stood 0.04 um off the midpoint between two rails
and 0.035 um from a pad. The offset is now 2.295 um. One marker was then
left on M4 where the lowest read pin of ``u_thr_mem0``, 0.048 um above its
edge, met the obstruction of ``u_bsr_mem0`` below it. The throughput pair
now stands 2.16 um above the buffer-status pair.

Fill with plain fillers alone placed 304,490 instances. Decap cells and
fillers now go in one call after routing, 60,111 instances, and the
router's checker runs again over them with no marker.

The table gives the layout before and after these changes, at the slow
corner for setup and the worst corner for hold.

.. list-table:: First layout
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack after the tree
     - -986.3 ps
     - +31.1 ps
   * - Router violations
     - 431
     - 0
   * - Fill instances
     - 304,490
     - 60,111
   * - Setup slack, sign-off SS
     - not routed
     - +54.3 ps
   * - Hold slack, sign-off FF
     - not routed
     - +5.2 ps
   * - Clock slew at registers, TT
     - not routed
     - 26.9 ps (limit 60)
   * - Port registers from the mean arrival, SS
     - not routed
     - 7.4 ps (limit 50.9)

Every timing and layout check passed except power and ir, whose workload
run fails on the final netlist at 4.07 ns (see R04). Global
routing ended with three gcell edges in the 25% reserve and none short of
tracks. IR drop, the decks and the logic checks were not run here.
