..
   ===========================================================================
   integration.rst
   Notes for placing Enfield-DLS in the chip
   ===========================================================================

=====================================
Enfield-DLS integration notes
=====================================

1 Placement in the chip
=======================

The chip places four copies of ``enfield_dls`` abutted in one row below
the L2 processor cluster, one copy a carrier. All four come from the one
macro, so no copy differs in name, view or content. Copies abut on their
west and east edges with no channel. Each copy's ``strobe_out`` and
``ring_out_*`` pins stand at the same y offsets as ``strobe_in`` and
``ring_in_*``, so the east neighbour's inputs meet them at the shared edge.
The pin order file of the hand-off gives every pin's edge and offset.

The ingest stream enters on the north edge and the grant stream leaves on
the south edge. Clocks and resets enter on the north edge, ``core_clk`` at
its middle. The test ports are on the south edge.

2 Hand-off views
================

``make views`` builds the views below from the routed macro into
``build/flow/views/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the macro's layout; the SRAMs are the kit's abstract macros
   * - LEF
     - size, pins on M4 to M7 and the M9 supply straps, obstructions
   * - Liberty
     - SS, TT and FF, each written in its own session from the routed
       macro with its extracted parasitics
   * - Netlist
     - the routed, scan-stitched gate-level netlist
   * - SPEF
     - parasitics of the routed macro at each corner
   * - SDC
     - the ``func`` and ``shift`` constraints of the block
   * - Pin order
     - every pin with its edge, layer and offset

3 Clocks and resets
===================

``core_clk`` runs at 983.04 MHz and reaches the registers with an
insertion delay of at most 350 ps at SS. The top balances the four copies
and the L2 cluster from one tap, so it must take the macro's insertion
delay from the Liberty view. ``ring_clk`` runs at 50 MHz and is
asynchronous to ``core_clk``.

Both resets are asserted asynchronously and may be released at any time,
because each is released inside the macro by its own domain's reset
synchronizer. The timing views carry no arc on either reset pin. The block
bounds each reset to one ``core_clk`` period from the pin to every reset
endpoint, with clock latency left out and the 30 ps setup uncertainty
taken off. The budget below is what remains of that bound at the pin. A
parent that bounds its reset wire the same way (``set_max_delay
-ignore_clock_latency`` from its reset source to the macro pin) must stay
within it.

.. list-table:: Asynchronous reset pins
   :header-rows: 1

   * - Pin
     - Arcs in the views
     - Budget at SS
     - Budget at TT
     - Budget at FF
     - Shortest pulse
   * - ``core_rst_n``
     - none
     - 888.5 ps
     - 929.0 ps
     - 953.0 ps
     - 100 ns
   * - ``ring_rst_n``
     - none
     - 904.8 ps
     - 942.1 ps
     - 963.5 ps
     - 100 ns

The clock-to-output arcs of the views carry no derate, so the parent
applies its 5% OCV derate to the macro's arcs as to its own cells. The strobe and ring forward
paths keep working while a copy is in reset, so one copy can be reset
without stopping its neighbours.

4 Register ring
===============

The ring addresses the copies by hop count, 0 for the west copy to 3 for
the east copy. Software must leave 12 ``ring_clk`` cycles between the
headers of two read or write packets to one copy, and send the collect of
a read at least 12 cycles after its read. A packet that comes sooner
returns with the busy bit set and must be sent again.

5 Power
=======

The supply pins are the M9 straps of ``VDD`` and ``VSS``. The static IR
drop limit of 2.5% per rail is shared with the chip's own grid, since the
drops add. Signals use M1 to M7 only, so the chip may route M8 and M9 over
the macro outside its supply straps.
