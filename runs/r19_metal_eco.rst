..
   ===========================================================================
   r19_metal_eco.rst
   Release 1.4: the ALERT register in metal alone on release 1.3
   ===========================================================================

=============================================
R19 Metal-only ALERT change on release 1.3
=============================================

Release 1.4 adds the ``ALERT`` register to release 1.3 on spare cells,
with no cell added, removed, moved or resized and no shape changed on V5
and above (plan, section 14). ``make compact-eco-gds compact-eco-views``
runs the stage in ``build/compact_eco`` from release 1.3's routed
database, in about two minutes on 8 threads, most of it views. The wiring
trials ran in folders of their own (``build/ce_try_*``) and took seconds
each, since the router wires only the patch's nets. The layout of commit
20fbccc is the one whose views are in ``views_1.4/``; report excerpts are
in ``r19_signoff.txt`` and ``r19_drc_windows.txt``, and the picture, with
the taken cells in red and the changed nets' wires in black, in
``r19_layout.png``.

Sources and bench
=================

``make compact-eco-sources`` copies release 1.1's patched sources to
``build/compact_eco/src`` and applies ``compact_eco/rtl.patch`` and
``compact_eco/tb.patch``; ``build/eco/src``, release 1.3's RTL, is not
touched (finding MO-02). The twelve bench runs take 3.53 s of simulation
against 3.31 s for release 1.1's. Eight faulty copies of ``dls_regs``
(clear broken, the event in the capture cycle lost, the read consuming
that event, no drop, no overrun, no reset, a write clearing, any read
clearing) each failed the bench. The model has ``ALERT`` behind an option
that is off for releases 1.0 to 1.3, and 76 model tests pass. Coverage
and mutants on the level: 100% of lines, 99.7% of branches, 28 of 30 and
20 of 20; the two survivors are release 1.1's, which the mutant proofs
cover. None of the drawn mutants fell in the ``ALERT`` logic; the faulty
copies stand for that.

Patch and its check before wiring
=================================

``make compact-eco-plan`` checks every tap of ``compact_eco/patch.toml``
against its driver in release 1.3's netlist, finds each of the 15 spare
cells free (inputs on their own tie net, outputs open), and counts the
gates against the seven groups within 30 um of ``u_regs``: 6 NAND-type,
3 NOR-type and 5 inverters needed, 14 of each there. Every new net is
under the 40 um half perimeter that calls for a spare buffer; the
longest are 25.3 and 24.4 um between groups r0c5 and r1c5.

``make compact-eco-estimate`` applies the patch as connections and times
it with wires estimated from the placement: +69.4 ps into
``core_rdata[0]`` and +229.8 ps into the flag at SS, hold at least +89.0
ps at FF through the taken cells. The placement estimate of the whole
design reads +19.9 ps, against +59.1 ps extracted for the same database,
so only the new paths were read from it.

The project's equivalence job (``make equivalence``) on the patched
connections against release 1.4's RTL gave no answer (exit 2, "no
relation between the registers was found"), also with the flag's flop
renamed after the RTL register and with release 1.3's and 1.4's synthesis
hints together. The sign-off command's ``equiv`` and ``rtl`` checks,
run early with ``--only`` on a DEF of the same connections, passed: 10,418
registers, 77 outputs and 551 macro inputs proved. The equivalence of
release 1.4 therefore rests on the sign-off checks alone.

Wiring trials
=============

The first plan tapped the upper decode in inverted form (``u_regs._0350_``,
``access_addr[7:4] != 0``) and the buffered rate decode ``net1638``
(``access_addr[3:0] != 4'hC``), with ``dec = NOR2(hi0n, lo12n)``.

.. list-table:: Trials of the scratch route
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - Change
     - Result
   * - a
     - Each tap as a net of its own from the tapped net's pin nearest the
       new loads, the tapped net held with its wire
     - 30 markers after 32 rounds: 8 shorts and 8 minimum-area markers
       at the anchor pins, where the held net's own via sat; 2 M3
       minimum-area markers where the cut had left a via pad; 12
       end-of-line markers at four walled-in anchor pins
   * - b
     - Dead vias pruned in the cut; ``access`` and ``nr`` from their
       drivers, ``drop`` and ``lo12n`` from other loads; three anchors
       for ``lo12n`` side by side
     - 19 markers each; ``lo12n`` walled in at every anchor tried
       (``_0911_``, ``_0932_``, ``_1048_``, all OA332 inputs)
   * - c
     - The anchor's via and the M2 wire leaving it moved into the tap's
       net
     - 12 to 14 markers; the router moved that via (``access`` from y =
       11.493 to 11.565 um), which would have cut the tapped net
   * - d
     - That M2 wire as a pin of the tap's net
     - 73 to 76 markers after 64 rounds, shorts between the pin and the
       held via under it
   * - e
     - Tapped nets routed whole, their own wire kept, every other net
       held
     - 0 markers in 3 s, but new loads joined ``net1638`` on M6 with a
       new V5 via, and ``u_regs._0350_`` on M6, also with the nets held
       to M2 to M5; splice refused both
   * - f
     - Decode taps replaced by the true-form nets ``u_regs._0344_`` and
       ``u_regs.g_rate[12].u_gate._01_``, which run on M1 to M4, with
       ``decn = NAND2(hi0, lo12)`` and ``dec = INV(decn)``
     - 0 markers, no new shape on V5 and above, every changed net one
       piece of metal
   * - g
     - The final stage's wiring check on trial f
     - 3 dead ends on tie nets, M2 stubs that met the rest at one end;
       the cut now prunes such segments too, and the check finds 0

Trial f is the stage as committed. Its final database was first read
back from the spliced DEF; its LEF then listed the supply pins first and
its TT view sampled one arc (``grant_tdata[48]`` ``cell_fall``) on five
load points where release 1.3's has six. The stage now writes the patch's
connections and the 29 changed nets' wiring into release 1.3's own
database: the LEF equals release 1.3's, the final DEF differs from
release 1.3's in 425 lines of those nets, and the DEF read back from the
database has no shape that the spliced DEF lacks. The TT arc is still on
five points, and ``scripts/lib_arcs_same.py`` compares such tables at
both grids by interpolation.

Shapes and nets
===============

``make compact-eco-shapes`` (``scripts/def_layer_diff.py``) against
release 1.3's routed DEF:

.. list-table:: Shapes per layer
   :header-rows: 1

   * - Layer
     - Added
     - Removed
   * - V1
     - 38
     - 24
   * - M2
     - 49
     - 14
   * - V2
     - 45
     - 6
   * - M3
     - 50
     - 3
   * - V3
     - 49
     - 0
   * - M4
     - 39
     - 0
   * - V4
     - 27
     - 0
   * - M5
     - 13
     - 0
   * - M1, V5 to M9
     - 0
     - 0

Nets: 14 new, and 15 of release 1.3's whose routing or connections
changed (9 tapped, 7 that lost a pin, ``u_regs._0362_`` both). Instances,
fill and taps: 45,006, none added, removed, moved or changed.

Sign-off and project checks
===========================

``signoff run -j 8 --record signoff/enfield_dls_compact_eco.toml`` ended
in SIGNOFF PASS with 30 checks passed and wrote the level's 14 rows to
``signoff.csv``. ``frozen`` held ports, placement, base layers, clock
tree, pins, pin order, outline and V5 to M9 unchanged, with 0 cells
added, removed, resized or moved and 29 nets rerouted, the plan's
figure. A first whole run on the database read back from DEF had failed
only ``rebuilt`` (no ``views_1.4`` yet) and ``record`` (no rows).

The deck's default draw held 600 of the 628 new shapes (``drc_windows.py``
failed on it); with ``--only drc --seed 1``, ``2`` and ``3``, each in its
own folder, all 628 lie in drawn windows and every deck passed
(``r19_drc_windows.txt``).

``make compact-eco-check-run`` on the stage's database: clock tree 223.3
ps insertion and 25.2 ps skew over 10,363 sinks; SRAM paths as release
1.3's; no SLVT cell; 72.7% against the 74% cap; pin offsets; spare cells
with the taken list (15 taken, 346 gates and 89 flops left); scan shift
through all eight chains with all 10,421 scan flops on them, the chains
release 1.3's; 12 four-state reset runs; 2,808 view figures within 10 ps;
the four-copy row; and the drop-in: LEF and pin order equal
``views_1.3/``, all 476 port arcs within 0.46 ps at SS, TT and FF. The
spare check failed on a copy of the DEF whose taken AOI22 had its unused
A2 taken off the tie net (finding MO-05).

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (R17)
     - Release 1.4 (R19)
   * - Spare cells taken
     - none
     - 14 gates and 1 flop of groups r0c4, r0c5 and r1c5
   * - Nets changed; shapes added and removed
     - none
     - 29; 310 and 47, on V1 to M5 alone
   * - Setup WNS and TNS at SS
     - +70.7 ps, 0
     - +70.7 ps, 0
   * - Hold at SS and FF
     - +38.1, +9.9 ps
     - +38.1, +9.8 ps
   * - New paths at SS (flow extraction)
     - ``core_rdata[0]`` +135.9 ps
     - ``core_rdata[0]`` +75.9 ps, flag +223.4 ps; hold +85.4 ps at FF
   * - Wire length
     - 273,879 um
     - 274,050 um
   * - core_clk insertion and skew at SS, all sinks
     - 223.3 / 25.2 ps
     - 223.3 / 25.2 ps
   * - Static IR drop
     - 0.84% (5.9 mV)
     - 0.84% (5.9 mV)
   * - Power on the workload at TT
     - 36.3 mW, 0.91 mW leakage
     - 36.3 mW, 0.91 mW leakage (the workload run now also reads ALERT)

Not checked
===========

- The project's own equivalence job gave no answer on the patch (above).
- The ``ALERT`` logic drew no mutant; the bench's faulty copies stand in.
- Gate-level simulation of the new cases rests on the sign-off
  ``gatesim`` check (24 of 24).
- The capture-cycle search of the bench was measured at 1017.25 ps alone.
