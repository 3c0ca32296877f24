..
   ===========================================================================
   plan.rst
   Enfield-DLS specification and implementation plan
   ===========================================================================

=====================================
Enfield-DLS specification and plan
=====================================

1 Design
========

Enfield-DLS is the downlink MAC scheduler of one 100 MHz NR carrier. In
each 0.5 ms slot it ranks up to 256 UEs on each of 18 subbands by a
proportional-fair metric, assigns the subbands, and streams the grants to
downlink PHY control. It is hardened once as the ASAP7 macro
``enfield_dls`` and the chip abuts four copies in one row. The block is one
flat sign-off level with seven SRAM macros.

The slot has 273 PRBs in 18 subbands. Subbands 0 to 16 hold 16 PRBs each
and subband 17 holds the last PRB.

The lane count ``LANES`` sets the size. Subband ``s`` is handled by lane
``s mod LANES`` in phase ``s div LANES``, so one UE takes ``18 / LANES``
cycles. Only 6 and 9 lanes divide the 18 subbands, so ``LANES`` can be 6
(3 cycles a UE) or 9 (2 cycles a UE). The macro is built with ``LANES`` =
9, for the reasons given in section 10.

2 Function
==========

2.1 Slot sequence
-----------------

L2 sends the reports for slot n+1 while slot n is scheduled. They are
written into the shadow half of the double-buffered SRAMs. A strobe then
swaps the banks and starts the decision for the reports just received.

Cycle 0 of a decision is the ``core_clk`` edge at which the strobe register
captures the rising strobe. The decision ends when the end-of-slot beat is
accepted on the grant stream. The steps are listed in the table below.

.. list-table:: Decision steps
   :header-rows: 1
   :widths: 16 52 16 16

   * - Step
     - Work
     - Cycles (6 lanes)
     - Cycles (9 lanes)
   * - Swap
     - Records accepted at the port at or before cycle 1 are written, then
       the shadow banks become active, the reported maps move, the drained
       mask and served table clear, and the lanes load a committed rate
       table. Pass 1 starts at the swap's edge.
     - 2 to 7
     - 2 to 7
   * - Retransmissions
     - The queue entries present at the swap are served first, one per
       free subband, overlapped with pass 1
     - up to 4 per entry, hidden
     - up to 4 per entry, hidden
   * - Metric pass k
     - Every UE through the lanes, best two candidates per subband
     - 768 + 8
     - 512 + 8
   * - Handover k
     - One cycle between the end of metric pass k and the ranking, and
       the cycle that ends assignment k. A pass that finds no subband to
       rank ends one cycle after its metric pass, with no ranking or
       assignment.
     - 2, or 1 with no subband to rank
     - 2, or 1 with no subband to rank
   * - Assignment k
     - Unassigned subbands in descending winner metric, with buffer
       deduction. The ranking of n subbands takes n + 4 cycles. A subband
       then takes 5 cycles when it goes to a UE's first grant of the
       decision, 4 to a UE granted before, and 2 when both candidates are
       drained.
     - ranking 18 + 4, then at most 5 a subband
     - ranking 18 + 4, then at most 5 a subband
   * - Rescan
     - Passes 2 to 4, with drained UEs masked, while the end condition of
       section 2.6 is not met
     -
     -
   * - End of slot
     - The end-of-slot beat is queued, reaches the port register and is
       accepted
     - 3
     - 3
   * - Worst case
     - Four passes (section 7)
     - at most 3,570 of 4,000
     - at most 2,546 of 4,000
   * - Update sweep
     - EWMA of all 256 UEs into the shadow throughput bank, from the edge
       at which the end-of-slot beat is queued. It takes 2 cycles to
       start, then at most 3 cycles a UE, plus at most 3 cycles for each
       report written meanwhile. Reports and sweep steps alternate, so at
       most 256 reports are written meanwhile.
     - at most 770, or 1,538 under a continuous report stream, outside
       the 4,000
     - at most 770, or 1,538 under a continuous report stream, outside
       the 4,000

A strobe is a rising edge of the registered ``strobe_in``. A strobe is
accepted when the block is idle: no decision, no update sweep and no
initialization is running. Any other strobe is an overrun (section 2.8).

2.2 Eligibility
---------------

A UE is eligible on subband ``s`` in a pass when all of the following hold.

- Its bit in the active reported map is set (it was reported for this
  slot).
- Its active buffer-status word is above zero.
- It is not in the drained mask.
- The rate-table entry of its CQI on subband ``s`` is not zero.

2.3 Metric
----------

The metric is computed bit-exactly as follows, with all quantities
unsigned.

1. ``T`` is bits 31:0 of the UE's active throughput word. A ``T`` of zero
   is taken as 1.
2. ``p`` is the position of the most significant one of ``T`` (0 to 31),
   and ``Er = 31 - p``.
3. ``i`` is the six bits below the leading one, that is bits 30:25 of
   ``T << (31 - p)``.
4. ``M = RECIP[i]``, with ``RECIP[i] = floor((2^22 - 1) / (64 + i))``.
   ``M`` lies in 33,026 to 65,535, so bit 15 is always set. The table is
   fixed.
5. ``w`` is the QoS weight, bits 35:32 of the throughput word (0 to 15).
6. ``c`` is the UE's CQI on subband ``s`` and ``r = RATE[c]`` its 16-bit
   rate-table entry. ``z`` is the number of leading zeros of ``r`` (0 to
   15) and ``R = r << z``, so bit 15 of ``R`` is set.
7. ``P = M x R`` (32 bits) and ``n = P[31]``. The mantissa is
   ``P[31:8]`` when ``n`` is 1 and ``P[30:7]`` when it is 0 (24 bits).
8. The exponent is ``e = Er + w + n - z``, limited to 0 at the bottom and
   31 at the top.
9. The metric is ``e x 2^24 + mantissa`` (29 bits).

The metric orders UEs by ``2^w x r / T`` under a plain unsigned compare,
up to the truncations above. Where the exponent saturates, the mantissas
alone decide. The reciprocal part (steps 1 to 5) is computed once per UE
and broadcast to every lane; the rate normalization (step 6) is done when
the lane tables load.

2.4 Candidate lists
-------------------

Each subband keeps the best two (metric, UE, CQI) entries of the current
pass, with a valid bit. The lists are cleared at the start of every pass.
UEs enter in ascending index. A new eligible entry replaces candidate 1
when candidate 1 is invalid or the new metric is strictly greater; the
old candidate 1 then moves to candidate 2. Otherwise it replaces
candidate 2 when candidate 2 is invalid or the new metric is strictly
greater. Ties therefore keep the lower UE index. Ineligible entries change
nothing.

2.5 Assignment
--------------

After pass k has updated its last candidate, the subbands that are still
unassigned and have a valid candidate 1 are ranked once by candidate 1's
metric, in descending order. Equal metrics rank the lower subband first.
The ranking is not revised when a UE drains later in the same pass.

The subbands are then taken in rank order. A subband is granted to
candidate 1 if that UE is not drained, else to candidate 2 if it is valid
and not drained. Otherwise the subband stays unassigned for the next pass.

The grant size is ``g = min(est, remaining)``.

- ``est = ceil(r x PRB / 64)`` bytes, where ``r`` is the raw rate-table
  entry of the candidate's CQI and ``PRB`` is 16 for subbands 0 to 16 and 1
  for subband 17. That is ``ceil(r / 4)`` and ``ceil(r / 64)``. The
  largest ``est`` is 16,384 bytes.
- ``remaining`` is the UE's buffer less the bytes already granted to it in
  this decision. At its first grant of the decision the UE is entered into
  the served table with its active buffer-status value.

The grant deducts ``g`` from ``remaining`` and adds it to the UE's served
bytes. A UE whose ``remaining`` reaches zero enters the drained mask at
once, so later subbands of the same ranking see it drained.

2.6 Passes and the end of a decision
------------------------------------

The sequencer ends after pass k when any of the following holds.

- All 18 subbands are assigned (by retransmissions or grants).
- Pass k found no subband to rank, that is no unassigned subband with a
  valid candidate 1. Retransmission grants are made before this is
  decided for pass 1.
- k is 4.

It then queues the end-of-slot beat, which carries ``grant_tlast``, the
slot count, the number of grants (retransmission grants included) and
the number of passes. The beat is
sent also when there are no grants. The update sweep starts when the
end-of-slot beat has been queued.

2.7 Retransmissions
-------------------

The retransmission queue is one circular queue of 64 entries in
``u_rtx_mem``. At the swap, the sequencer takes the number ``N`` of
entries in the queue and pops exactly those, in order, while pass 1 runs.
An entry whose subband is not yet taken in this decision is granted and
takes the subband. An entry whose subband is taken goes back to the tail
of the queue for the next slot, behind any entries requeued before it.

From the strobe until the ``N`` entries are done, ingest holds back every
retransmission record, so a requeued entry always finds a free place and
the order in the queue does not depend on timing. New records then follow
the requeued entries.

A retransmission grant carries the entry's HARQ process and
``16 x size`` bytes. It leaves the buffer, served table and throughput of
the UE unchanged. A retransmission record whose subband is above 17, or
that finds the queue full, is dropped and counted.

2.8 Overrun
-----------

A strobe that arrives while a decision, an update sweep or the
initialization after reset is running is counted as an overrun, forwarded
east like any strobe, and otherwise ignored by the decision logic. It
clears the shadow reported map and ends the ingest hold after
``ingest_tlast``, so that the reports of two slots are never merged. Pending throughput resets
(section 2.9) are kept.

2.9 Throughput update
---------------------

The average throughput ``T`` is in bytes per slot with 8 fractional bits.
After the sequencer ends, the update sweep writes for every UE ``u`` the
shadow throughput word as follows.

- If a report with the reset flag has been received for ``u`` since the
  last swap (the reset-pending map), the shadow word keeps the initial
  throughput that the report wrote.
- Otherwise bits 31:0 become
  ``min(2^32 - 1, T - (T >> k) + ((256 x S) >> k))``, truncated, where
  ``T`` is the active word's throughput, ``S`` the bytes granted to ``u``
  in this decision by new grants (0 if none) and ``k`` the window shift.

The window shift ``k`` is the value of the ``AVG_SHIFT`` register (4 to
10, 6 after a core reset) at the ``core_clk`` edge that starts the sweep,
which is the edge at which the end-of-slot beat is queued. Every UE of one
sweep is updated with that one ``k``. A register write that takes effect
at the same edge is used from the next sweep. At ``k`` = 6 the update is
exactly ``T - (T >> 6) + 4 x S``, the average of release 1.0, which has no
``AVG_SHIFT`` register.

The sum never saturates in use. ``S`` is at most 279,552 bytes (18
subbands at rate 0xFFFF), while the sum reaches ``2^32`` at any ``k``
only for ``S`` of at least ``2^24``, whatever ``T``. The limit at
``2^32 - 1`` is kept for words outside that range.

The weight field of the shadow word is kept. A report writes the shadow
word through the same read-modify-write port: with the reset flag it sets
bits 31:0 to the initial throughput shifted left by 8, and always it sets
the weight. Both orders of report and sweep give the same word.

2.10 Rate table
---------------

The 16-entry CQI-to-rate table is written over the register ring into a
staging copy. A write to the commit register marks the table pending.
Any later staging write cancels a pending commit. At the first accepted
strobe with the commit pending, every lane loads the whole table, and the
pending mark clears. A table is therefore never used half-written and
never changes within a decision. After reset the staging copy holds
zeros and the lanes treat every entry as zero, so no UE is eligible until
a table is committed.

3 Memories
==========

Each SRAM is a kit macro behind the wrapper ``dls_sram``. The instance
names below are the ones that scripts find by query.

.. list-table:: SRAM instances
   :header-rows: 1

   * - Instance
     - Macro
     - Word
   * - ``u_cqi_mem0``, ``u_cqi_mem1``
     - ``fakeram_256x128``
     - CQI of subband s in bits 4s+3:4s (bits 71:0); bits 127:72 written 0
   * - ``u_thr_mem0``, ``u_thr_mem1``
     - ``fakeram_256x64``
     - throughput in bits 31:0, QoS weight in bits 35:32, bits 63:36
       written 0
   * - ``u_bsr_mem0``, ``u_bsr_mem1``
     - ``fakeram7_256x32``
     - buffer bytes in bits 23:0, bits 31:24 written 0
   * - ``u_rtx_mem``
     - ``fakeram7_64x28``
     - UE in bits 27:20, subband in 19:15, HARQ process in 14:11, size in
       16-byte units in 10:0

Bank 0 of each pair is active after reset. Ownership is fixed by bank, as
the table below shows.

.. list-table:: Memory ownership
   :header-rows: 1

   * - Memory
     - Active bank
     - Shadow bank
   * - CQI
     - read by metric passes
     - written by ingest
   * - Buffer status
     - read by metric passes and by the sequencer at a UE's first grant
     - written by ingest
   * - Throughput
     - read by metric passes and the update sweep
     - read and written by ingest and the sweep through one
       read-modify-write port, one whole operation at a time
   * - Retransmission queue
     - popped and requeued by the sequencer, pushed by ingest
     -

After ``core_rst_n`` the block clears both throughput banks to zero (256
cycles, both banks in parallel) before it accepts ingest beats or
strobes. The other SRAMs are read only where a report or a push has
written them, so their power-up contents do not matter.

The served table holds up to 18 UEs with their remaining and served
bytes, so no SRAM is read-modify-written during assignment. The
reported maps (active and shadow), the drained mask and the
reset-pending map are 256-bit registers.

4 Clocks, resets and modes
==========================

The block has two clocks, a reset for each and two modes, as listed
below.

.. list-table:: Clocks, resets and modes
   :header-rows: 1
   :widths: 18 14 22 46

   * - Name
     - Kind
     - Value
     - Notes
   * - ``core_clk``
     - clock
     - 1017.25 ps (983.04 MHz)
     - all scheduling logic and SRAMs, 8 times the 122.88 MHz sample clock
   * - ``ring_clk``
     - clock
     - 20 ns (50 MHz)
     - ring node, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - reset
     - active low
     - asserted asynchronously, released through a synchronizer
   * - ``ring_rst_n``
     - reset
     - active low
     - the same for the ring domain
   * - ``func``
     - mode
     - both clocks at speed
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - mode
     - both clocks at 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

4.1 Reset of each domain
------------------------

Each reset synchronizer has two flops that assert asynchronously and
release on the clock, followed by two plain flops. The output of the
plain flops is the domain's synchronous reset and also gates the port
handshakes. Handshake outputs therefore change only after a clock edge,
never during the setup window of a running neighbour. Registers use the
synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Every clock gate opens while its domain's reset is
asserted, so that the synchronous reset reaches gated registers. In
``test_mode`` the reset ports drive the resets directly.

A reset of ``core_clk`` alone does the following.

- From the second ``core_clk`` edge after ``core_rst_n`` falls,
  ``ingest_tready`` and ``grant_tvalid`` are low until the reset has been
  released and the initialization of section 3 has ended
  (``ingest_tready``), or a new grant is queued (``grant_tvalid``). A
  pending grant beat is withdrawn.
- All decision, ingest, sequencer, sweep and register state returns to
  idle: no decision runs, the queue is empty, the maps and tables are
  clear, the counters are zero and bank 0 is active.
- The strobe register is not held by the reset: ``strobe_out`` keeps
  following ``strobe_in``.
- A ring access in progress is aborted with the error flag (section
  4.2).

A reset of ``ring_clk`` alone does the following.

- The ring node returns to idle and its holding register and error flag
  clear. A pending access is abandoned by the ring side and never
  replayed. The core side sees the request fall.
- The ring forward registers are not held by the reset, so packets keep
  moving east with their hop counts decremented. A packet addressed to a
  copy in reset leaves unserved.

After ``core_rst_n`` rises, ``ingest_tready`` rises at the 261st
``core_clk`` edge: four edges through the synchronizer and plain flops,
256 cycles of initialization and the port register. A release inside the
synchronizer's setup window can add one edge. In ``test_mode`` it rises
at the 257th edge.

The minimum length of each reset is 100 ns (5 ``ring_clk`` cycles, about
98 ``core_clk`` cycles). It covers the synchronizers and plain flops of
both domains, the clock-gate opening and the handshake abort, in which the
other domain sees the reset through its own two-flop synchronizer.

4.2 Ring-to-core handshake
--------------------------

A ring access reaches the core registers through a four-phase handshake.
The ring side holds address, data and direction stable while its request
is high. The core side samples the request through a two-flop
synchronizer, performs the access in one cycle, holds the read data and
raises its acknowledge. The ring side samples the acknowledge through a
two-flop synchronizer, takes the read data and drops the request. The
core side then drops the acknowledge, and the ring side returns to idle
when it sees the acknowledge low.

The ring node raises its request on the ``ring_clk`` rising edge that
samples the packet's fourth byte, 3.5 ring cycles (70 ns) after the
falling edge on which the header is driven. Counted from E1, the first
``core_clk`` rising edge after the request edge, the core side's latency
is fixed:

- The first synchronizer flop takes the request on E1 and the second on
  E2.
- The access flag is set on E3. The core side performs the access in the
  cycle from E3 to E4, the access's capture cycle: a read's data is
  captured on E4, and a write takes effect on E4.
- An overrun strobe or a dropped retransmission request reaches the
  registers in the cycle after the edge that samples it at its port. A
  read of ``OVERRUNS``, ``RTX_DROPS`` or ``ALERT`` therefore counts an
  event sampled on E2 or earlier, and not one sampled on E3 or later; an
  event sampled on E3 is the one in the read's capture cycle. A
  retransmission request that waits in the port register for the
  retransmission service counts as an event sampled on the edge at which
  the service ends, and leaves the port register one edge later.

A request edge inside the first flop's setup window of a core edge can
move E1 by one edge.

Each side sees the other's reset through a synchronizer. When the ring
side sees the core in reset with a request pending, it drops the request
and sets the error flag, which the next collect reports. This holds also
when the core had done the access but its acknowledge had not yet been
seen. The core side sees a ring reset as a falling request, and an access
that it has already taken completes. No access is replayed.

5 Units and pipeline
====================

The RTL has one module a unit, as the table gives.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Top
     - ``enfield_dls``
     - instances, ``LANES`` parameter, SRAM wrappers
   * - Ingest
     - ``dls_ingest``
     - port registers, skid buffer, record decode, shadow writes,
       retransmission pushes
   * - Slot control
     - ``dls_slot_ctrl``
     - strobe register, bank select, pass and phase sequencing, overrun,
       initialization
   * - Reciprocal
     - ``dls_recip``
     - leading-one normalize, 64-entry table, QoS weight
   * - Lane
     - ``dls_lane``
     - rate-table copy, 16x16 multiply, metric
   * - Candidate list
     - ``dls_cand_list``
     - best two (metric, UE, CQI) of one subband, single-cycle update
   * - Sequencer
     - ``dls_sequencer``
     - retransmission service, ranking, assignment, served table, drained
       mask
   * - Grant
     - ``dls_grant``
     - grant FIFO and output registers
   * - Throughput update
     - ``dls_thr_update``
     - update sweep and the shadow read-modify-write port
   * - Ring node
     - ``dls_ring_node``
     - packet forward and decode, handshake ring side, in ``ring_clk``
   * - Registers
     - ``dls_regs``
     - handshake core side, register file, rate-table staging
   * - Wrappers
     - ``dls_sram``, ``dls_clock_gate``, ``dls_sync``, ``dls_reset_sync``
     - macro, ICG cell, synchronizer and reset synchronizer

The metric pipeline runs from SRAM read to candidate-list update in 8
cycles, as the table below shows.

.. list-table:: Metric pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - UE counter drives the active banks' addresses, read enable once per
       UE
   * - 1
     - SRAM access; reported and drained bits read from their registers
   * - 2
     - read registers and bank mux; leading-one detect of the throughput
   * - 3
     - normalize, reciprocal table, exponent and QoS weight
   * - 4
     - registered broadcast of the reciprocal to each lane; rate lookup by
       CQI
   * - 5
     - multiply, partial products compressed
   * - 6
     - multiply, final add, one-bit normalize, exponent
   * - 7
     - candidate-list update: a 29-bit compare against two entries and
       reorder, in one cycle

Each lane holds its multiplier, its own copy of the 16-entry rate table in
normalized form (16-bit mantissa, 4-bit shift) and the candidate lists of
its subbands, so no product crosses the block.

6 Floorplan, power and clock
============================

The outline is a 3:2 rectangle at 54% starting utilization, counting
standard cells and macros against the core. It is fixed at RTL freeze from
the synthesized and scan-inserted area.

- The CQI pair stands at the west side, the throughput and buffer-status
  pairs at the east side, mirrored so that each pair's pin edges face a
  shared channel of at least 14 um, where the bank muxes and read
  registers sit. The retransmission queue sits near the sequencer.
- The lane tiles are placed by the timing-driven placer with no region.
  They fill the middle of the core from the north to the south edge, east
  of the CQI pair, and reach round the CQI macros over the south-west
  quarter. The sequencer lies east of the tiles beside the throughput and
  buffer-status pairs, with its ranking logic in a band through the tiles.
  Registers and grant logic lie at the south edge, ingest at the north
  edge and slot control in the north-east corner.
- Each tile has neighbours on two sides. Its candidate lists feed the
  sequencer's ranking, its rate table loads from the registers' staging
  copy, and the sequencer reads lane 0's table. A region that held the
  tiles in a band across the middle left the tiles' own paths as they
  were, cost the sequencer's ranking, its rate read and the register
  read multiplexer 39 to 155 ps, and left 4 ps of setup slack against
  67 ps without it, so no region is used (R08).
- North pins are spread over the middle of the north edge above the
  ingest logic, south pins over the grant logic. Ring and strobe pins
  share one y band on the west and east edges, clear of the SRAMs, at
  identical offsets.
- Signals route on M1 to M7. The grid is M1 and M2 rails with via stacks
  to an M8 and M9 mesh, whose M9 straps are the supply pins. SRAM supply
  pins on M4 are strapped into it. The static drop is at most 2.5% per
  rail with the SRAM loads of section 9. The M9 pitch of 4.05 um divides
  the die width, so the straps of abutted copies lie on one pattern.
- ``core_clk`` enters at the middle of the north edge. The tree is built
  with a wire model of the clock layers, SRAM clock pins hang on the
  register tree, and insertion is at most 350 ps at SS with skew within
  80 ps.
- Synthesis maps to LVT and RVT. SLVT is used only where a path needs it,
  at most 28% of cells.
- Full scan has eight chains, seven on ``core_clk`` and one on
  ``ring_clk``, stitched by placement. No chain ends on a synchronizer's
  first stage.

7 Timing budgets
================

The ``core_clk`` period is 1017.25 ps. Setup uncertainty is 30 ps and hold
uncertainty 8 ps, with 5% OCV on cells and nets. The SRAMs have a typical
view only, so their delays are derated by 10%. Their 218 ps
clock-to-output then becomes 240 ps, and the read data is registered in
the next cycle.

Every port is registered next to its pin. External delays count from the
mean clock arrival at the registers.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - External delay
     - Left inside the block
   * - north ingest, in and out
     - 460 ps
     - about 500 ps
   * - south grant, in and out
     - 510 ps
     - about 440 ps
   * - west and east strobe
     - 360 ps
     - about 600 ps
   * - ring ports
     - 8 ns of ``ring_clk``
     - about 11 ns
   * - scan ports
     - 30% of the clock period
     - about 70%

In ``shift`` every port has 30% of 10 ns.

The decision length is at most 4,000 cycles for 256 reported UEs without
back-pressure. By the steps of section 2.1 it is the swap, then for each
pass the metric pass, the handover of 2 cycles, the ranking and the
assignment, then the end-of-slot beat. A pass that finds no subband to
rank is shorter than any other, so the bounds below hold for it too. At
6 lanes four passes take at most
``7 + 4 x (776 + 2 + 22 + 5 x 18) + 3`` = 3,570 cycles. At 9 lanes, as
built, a pass takes 2 cycles a UE, so four passes take at most
``7 + 4 x (520 + 2 + 22 + 5 x 18) + 3`` = 2,546 cycles. The testbench's
workload run measures 2,294 cycles (R07).

8 Verification
==============

The reference model is the Python model in ``model/``. It generates the
directed and random cases of the testbench into ``tests/cases/``. The
testbench is self-checking and compares every grant beat with the model.
Its workload run prints ``FIGURE decision_cycles N``, the longest decision
of the run, with 256 reported UEs, ``grant_tready`` held high, and slots
that need all four passes.

9 Targets
=========

The targets of the specification are summarized below.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Value
   * - Clock
     - ``core_clk`` 983.04 MHz, ``ring_clk`` 50 MHz
   * - Setup corner
     - SS, 0.63 V, 100 C, 5% OCV
   * - Hold corners
     - SS and FF
   * - Uncertainty
     - setup 30 ps, hold 8 ps
   * - ``core_clk`` insertion
     - at most 350 ps at SS, skew within 80 ps
   * - SLVT share
     - at most 28% of cells
   * - Static IR drop
     - at most 2.5% per rail
   * - SRAM loads
     - 2.0 mW (256x128), 1.2 mW (256x64), 0.8 mW (256x32), 0.3 mW (64x28)
   * - Decision length
     - at most 4,000 cycles
   * - Timing models
     - Liberty at SS, TT and FF, port timing within 10 ps of the routed
       macro

10 Size
=======

The lane count was chosen from the first synthesis as the one that comes
nearer 50,000 placed cells. At 6 lanes the trial placed 34,570 cells and
at 9 lanes 39,689, before the clock tree and hold repair (R01). ``LANES``
is therefore 9. The routed macro has 43,669 placed cells (R10), which is
the corrected planned size. No function was added or removed to reach a
size.

The estimate from field widths is compared with synthesis at 9 lanes
(R01) in the table below.

.. list-table:: Planned and synthesized size at 9 lanes
   :header-rows: 1

   * - Unit
     - Planned cells
     - Planned flops
     - Synthesized cells
     - Synthesized flops
   * - Lane tiles and candidate lists
     - 23,040
     - 5,526
     - 22,356
     - 5,967
   * - Sequencer and served table
     - 3,200
     - 1,110
     - 7,766
     - 1,793
   * - Slot control, reported maps and drained mask
     - 2,800
     - 768
     - 2,346
     - 804
   * - Ingest, grant, throughput update and reciprocal
     - 3,400
     - 1,200
     - 4,191
     - 1,209
   * - Ring node and registers
     - 1,500
     - 480
     - 1,387
     - 495
   * - Top, SRAM muxes and wrappers
     - 600
     - 200
     - 1,440
     - 8
   * - Total
     - 34,540
     - 9,284
     - 39,486
     - 10,276

The sequencer was the largest error, at 2.4 times its estimate, because
the served table's lookups by UE and the ranking's 18 compares of 29 bits
were not counted. The top was estimated with the SRAM read registers,
which synthesis places in the units that use them.

The plan expected scan, the clock tree and repair to add about 12,000
cells to the synthesized netlist. They added 3,975 (39,694 synthesized,
43,669 routed, R10). Scan flops replace the plain flops one for one and
add no cell. The routed macro has 3,376 hold buffers, 500 clock buffers
and 2,901 buffers and gates from timing and electrical repair, while
repair rebuilt or removed about 2,800 synthesized cells.

11 Release 1.1
==============

Release 1.1 adds the ``AVG_SHIFT`` register (section 2.9) as a functional
ECO on the routed release 1.0 macro. The release 1.0 RTL, testbench and
cases stay as they are and still build release 1.0. The RTL and testbench
changes are patches in ``eco/``, which make applies to a copy in the build
folder.

11.1 Logic
----------

The window shift is held in ``dls_regs`` and latched into
``dls_thr_update`` when the sweep starts. The two shifts are placed where
the release 1.0 layout has slack. At SS the path from the active word to
the average had 117 ps of slack, too little for a shifter of 3 to 4 mux
levels, while the SRAM read into the active word had 472 ps. ``T >> k`` is
therefore taken from the SRAM read in the same cycle as the active word,
and ``(256 x S) >> k`` is taken from the operation word one cycle before
the sum, when the port reads the shadow word. The sum keeps release 1.0's
carry-save row and adder. No path gets a multicycle or false path.

.. list-table:: Registers added by the patch
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - ``u_regs.avg_shift``
     - 4
     - ``AVG_SHIFT``, reset 6
   * - ``u_thr_update.sweep_shift``
     - 4
     - ``k`` of the running sweep, reset 6
   * - ``u_thr_update.active_tail``
     - 28
     - ``T >> k``, loaded with the active word
   * - ``u_thr_update.op_increment``
     - 23
     - ``(256 x S) >> k``, loaded in the port's read cycle

11.2 Layout
-----------

The ECO is one stage on the routed release 1.0 database. The patched RTL
is synthesized with the release 1.0 script. ``flow/eco_cones.py`` then
compares the patched netlist with the routed one. Synthesis optimizes the
flat design as a whole, so unchanged logic can come out with another
structure, and the two netlists are compared by simulated values on
16,384 random patterns with the same value on every port, register output
and macro output of the same name. An endpoint whose values differ has
changed. Its cone is copied from the patched netlist down to the first
net that the routed netlist already has, and the equivalence check of the
sign-off run proves the result.

``flow/eco_patch.tcl`` adds the cones, moves the changed endpoints onto
them, and removes every gate whose loads are all gone. The new cells start
at the centre of the cells they connect to and are legalized with every
released cell locked. Each added register takes the clock leaf of the
nearest register on the same clock whose leaf has fewer sinks than the
fullest leaf of that clock, so that no leaf's slew or delay grows beyond
what the tree was built for. Timing repair at global route then mends the
failing paths alone, and the changed nets are routed again incrementally.

The outline, pins, pin order and clock tree buffers are frozen, and no
released cell moves except those that repair resized. The added registers
are not on a scan chain, so the eight chains keep their lengths.

11.3 Size
---------

The size of the ECO follows from the change. The cone comparison of the
patched synthesis finds 95 changed endpoints: the 32 bits of the average,
bits 3:0 of the read data, and the inputs of the 59 new registers. Their
cones need 602 gates that the routed netlist lacks, among them the new
carry-save row and adder of the average, whose inputs changed, and the
two shifters with the bank multiplexer in front of the tail. The old
average adder, 212 gates, loses every load. The plan allows 20% over the
patch for repair buffers and for gates of the old cones that come out in
another form. The targets of the ECO configuration are set from these
figures.

.. list-table:: ECO size
   :header-rows: 1

   * - Figure
     - From the change
     - Target
   * - Cells added
     - 661 (602 gates, 59 registers) and repair
     - at most 800
   * - Cells removed
     - 212
     - at most 255
   * - Cells resized
     - paths that repair mends
     - at most 100
   * - Nets rerouted
     - the nets of the changed cones and the neighbours that the router
       moves
     - at most 2,000

12 Release 1.2, the speed grade at 1105.92 MHz
==============================================

Release 1.2 is a second speed grade of release 1.1's function, for the
chip variant whose ``core_clk`` runs at 1105.92 MHz (9 x 122.88 MHz, a
period of 904.22 ps). It implements release 1.1's logic again from
synthesis to GDS at the new clock; it is not an ECO. Releases 1.0 and 1.1
stay as they are and keep building and signing off.

12.1 Function and sources
-------------------------

The grade's RTL and bench are release 1.1's: the released RTL and bench
with the two patches in ``eco/``, which make applies to the copy in
``build/eco/src``. The sign-off equivalence proves the grade's netlist
equal to that RTL, and the twelve bench runs of release 1.1 pass
unchanged. The grade is closed by the implementation alone, with no RTL
change, so the decision length stays 2,294 cycles.

12.2 Separate files
-------------------

The grade has its own constraints, settings and build folder, and every
setting that it adds is off for the release 1.0 stages, whose database
release 1.1's ECO starts from.

.. list-table:: What the grade adds
   :header-rows: 1

   * - Item
     - Release 1.2
     - Releases 1.0 and 1.1
   * - ``func`` constraints
     - ``constraints/enfield_dls_fast_func.sdc`` sets the period
       variable to 904.22 ps and reads the release 1.0 file
     - the release 1.0 file takes 1017.25 ps when the variable is absent
   * - Flow settings
     - ``FUNC_SDC``, ``SLVT_REPAIR=1``, ``PDN_SRAM_MESH=1`` (``fast/fast.mk``)
     - release 1.0's file, no SLVT, no mesh
   * - Build folder
     - ``build/fast``
     - ``build/flow``, ``build/eco``
   * - Configuration
     - ``signoff/enfield_dls_fast.toml`` (``enfield_dls_fast``), with the
       locked limits of the grade
     - ``enfield_dls``, ``enfield_dls_eco``
   * - Views
     - ``views_1.2/``
     - ``views/``, ``views_1.1/``

Release 1.0 rebuilt byte for byte with these files in place (routed DEF,
netlist and every view), and so did release 1.1's ECO database.

12.3 Drop-in
------------

The grade keeps the cell name ``enfield_dls``, the outline (182.25 x
121.50 um), every pin's name, layer, shape and position, the pin order
and the M9 supply straps of release 1.1, so four copies abut in the same
row. The floorplan, pin and grid scripts are release 1.0's, so these come
out the same; the sign-off configuration holds ports, pins, pin order and
outline to release 1.1's routed layout, and ``make fast-views-same``
compares the abstract's outline and every signal and supply pin with
``views_1.1/``. Obstructions may differ, and do: the grade's LEF also
blocks the SLVT implant layers.

12.4 Closure
------------

The plan's levers, in its order, and what each came to (runs R15):

- Vt and sizing. Synthesis maps to LVT and RVT at the new period, and
  timing repair may take cells on failing paths to SLVT
  (``SLVT_REPAIR=1``). At placement, repair met the period with 2,049
  SLVT cells, 5.2% of the logic cells; the routed grade has 4.7%. This
  was the only lever used: the lane stages (``s5`` to ``s6``, ``s6`` to
  ``s7``), the candidate-list loop and the new average adder all closed
  with it.
- Placement. Free placement is the baseline. A trial that held the
  sequencer in a region south of the tiles improved the ranking (+28.4
  to +51.2 ps at placement) and the rate read (+258.6 to +308.5 ps) but
  cost the register read multiplexer 41.5 ps (+135.3 to +93.8 ps),
  ``grant_tready`` 50 ps and the lane stages 5 to 16 ps, so no grouping is
  kept.
- Useful skew. None was needed, so the clock tree is built as in
  releases 1.0 and 1.1 and the mean clock arrival that the port budgets
  count from is the tree's own.
- ``grant_tready`` to the grant read pointer. The plan expected about
  -22 ps at the new period. Vt and sizing alone left it at +53.3 ps in
  the routed grade (the flow's own extraction).

Hold was repaired at SS and FF after setup repair, as in release 1.0.
The ECO stage on the routed database found nothing to mend.

12.5 Grid
---------

The grade's static drop limit is the macro's share of the 2.5% from the
bumps, 1.25%, with the chip grid given the other 1.25%. With release
1.1's grid the grade's first layout measured 1.22%, and the worst node
was the retransmission-queue SRAM: the smallest macro, crossed by only
four M9 straps of each net, so 32 via stacks a net feed its M4 bars. The
cells' own rails stayed under 0.5%. Two ways to strengthen the stacks
were tried at the floorplan: three cuts across each stack, which
``pdngen`` could not fit where an M9 strap overlaps the macro's edge, so
the edge stacks were dropped and the drop rose; and M5 straps under the
M9 straps, which ``pdngen`` does not join to straps that run parallel
above them, so the SRAMs were cut off. The grade instead lays an M5 and
M6 mesh over that SRAM (``PDN_SRAM_MESH``): M5 straps cross its M4 bars
between the M9 straps and M6 straps join them to the M9 straps, beside
the existing stacks. The sign-off drop fell to 0.91%. The M9 and M8 straps
and the supply pins are release 1.1's, and the four-copy row check
passes.

12.6 Scan
---------

Every scan flop is on one of the eight chains, the 59 registers of the
1.1 ECO included: seven ``core_clk`` chains of 1,466 or 1,467 flops and
one ``ring_clk`` chain of 67. The project's scan check fails on a
register off every chain and on ``core_clk`` chains more than one flop
apart. The four asynchronously asserting flops of the reset synchronizers
have no scan twin, as in every release.

13 Release 1.3, the compact derivative at 983.04 MHz
====================================================

Release 1.3 is an area-recovery derivative: release 1.1's function at
983.04 MHz, implemented again from synthesis to GDS in a 162.00 x 108.00
um outline, 79% of release 1.1's die, for a chip floorplan that needs the
row of four below the L2 cluster narrower (648 um against 729 um). It is
not a drop-in: the chip places the row again from the new LEF. It is the
first layout with spare cells, and it has every register that has a scan
twin on a chain. Releases 1.0, 1.1 and 1.2 stay as they are. The
figures below come from run R17 of the run records.

13.1 Function, sources and files
--------------------------------

The RTL and bench are release 1.1's (the released sources with the two
patches in ``eco/``), and the constraints are release 1.0's ``func`` and
``shift`` files, unchanged; the configuration
``signoff/enfield_dls_compact.toml`` uses release 1.1's design file. No
RTL was changed. The level has its own build folder, ``build/compact``,
and ``compact/compact.mk`` gives every stage the settings below, each of
which is unset for the other releases.

.. list-table:: What the derivative adds
   :header-rows: 1

   * - Setting
     - Release 1.3
     - Releases 1.0 to 1.2
   * - ``OUTLINE_FILE``
     - ``compact/outline.tcl``
     - ``flow/outline.tcl``
   * - ``MACRO_PLACEMENT``
     - ``compact/macros.tcl``
     - the SRAM placement in ``flow/floorplan.tcl``
   * - ``PLACE_DENSITY``
     - 0.70
     - 0.55
   * - ``PLACE_ROUTABILITY``
     - 1: the second global placement is timing- and routability-driven
     - the second placement keeps ``-skip_io``
   * - ``GROUTE_ADJUST``
     - M5 to M7 hold back 15% of their tracks
     - every layer 25%
   * - ``SPARE_CELLS``
     - 1 (``flow/spare_cells.tcl``)
     - none
   * - ``PDN_SRAM_MESH``
     - 1, as in release 1.2
     - release 1.2 only
   * - Routed utilization cap
     - 74%
     - 65%

With these files in place releases 1.0, 1.1 (its ECO stage) and 1.2
rebuilt with routed DEFs and netlists byte-identical to the earlier
builds.

13.2 Outline
------------

The outline comes from the counting of section 6: standard cells with
every flop at its scan twin's size, and the SRAMs, against the core.
``flow/outline.py --utilization 0.70 --width-pitch 4.05`` takes the
smallest 3:2 die whose width is a whole number of 4.05 um M9 strap
pitches, with release 1.0's margins (0.81 and 0.54 um), whose utilization
is at most 70%. On the level's synthesized netlist (6,754.3 um2 of
scan-sized cells and 5,003.5 um2 of SRAMs) that is 40 pitches: a die of
162.00 x 108.00 um (17,496 um2, under the goal of 17,714.7 um2) and a core
of 160.38 x 106.92 um at 68.57%. One pitch less (157.95 x 105.30 um) would
give 72.2%. The file is committed as ``compact/outline.tcl`` before placement,
and the floorplan check holds the level to 68.57% within one point.

13.3 Floorplan
--------------

The data flow is release 1.0's. ``compact/macros.tcl`` places the SRAMs
by query:

- The CQI pair at the west side, the western macro on the core edge in
  MY and the eastern one in R0, their pin edges facing an 18 um channel.
  The 84 um macros fill 79% of the core's height, centred on it.
- The throughput pair over the buffer-status pair at the east side, in
  the same way, with release 1.0's 2.16 um gap between the pairs. The
  middle of the core, where the lane tiles and the ranking sit, narrows
  from about 78 um to 57.5 um.
- The retransmission queue in R0 against the west halo of the western
  buffer-status macro, beside the sequencer, whose cells' mean place is
  13.0 um from the queue's centre in the routed derivative. In release 1.0's place, south of
  the lane tiles in the middle, its M1 to M4 obstruction lay across the
  sequencer's, grant and register traffic, and global route overflowed
  over it.
- A placement blockage of 3.8 um in front of every SRAM pin edge, 0.2
  um past the halo so that the rows' end caps stay outside it, keeps
  cells off the strip where the wires leave the pins on M2 and M4. The
  final stage removes the blockages before fill, so filler and decap
  cells close those rows like any other. A first layout with partial
  blockages at 50% left the strips empty of cells and of fill, since the
  detailed placer and the filler took them as full blockages, and
  sign-off's well check failed there (R17).

The pins are placed by ``flow/pins.tcl`` as in every release: the ingest
pins and ``core_clk`` over the middle of the north edge, the grant and
scan pins over the middle of the south edge, and the ring and strobe
pins in one band on the west and east edges at identical offsets, midway
between the core's lower edge and the SRAM band, clear of the SRAMs. The
pin order is the level's own (``views_1.3/pin_order.csv``).

13.4 Density
------------

At placement the standard cells (7,014.7 um2) fill 70.2% of the 9,997 um2
of free rows (rows less taps and the pin-edge strips; 62.1% of the 11,297
um2 of rows less taps), and once repaired and routed 7,384.3 um2 fill
65.4% of the 11,297 um2, the strips filled; in release 1.1 the figures
were 43.2% and 46.1%.
Releases 1.0 to 1.2 place at a target density of 0.55, below this level's
uniform fill, so the level places at 0.70. Its second global placement
also drops ``-skip_io``, under which the placer sets timing and
congestion aside, and runs timing- and routability-driven.

13.5 Routed utilization cap
---------------------------

Release 1.0's cap of 65% left 8 points over its routed 56.8%, room for a
placement ECO on a core that had it. The compact core has not, so the
level has its own cap, from the ECO that it must still take:

- Metal-only fixes take the spare cells: 45 groups with 90 flops, 360
  gates and 90 tie cells, 72.8 um2 or 1.0% of the cell area, which the counting already
  holds. They need no more room.
- A functional ECO of release 1.1's size does not fit into them: its 59
  registers would, but its 602 gates are more than the 360 spare gates of
  fixed kinds. It is a placement ECO, and adds 726 cells, 90.4 um2 gross
  (release 1.1's ECO stage, R13), or 0.53% of the compact core. The 212
  cells (27.5 um2) that it removes free room only where the old cones
  were, so the gross figure counts.
- The outline was planned for a routed utilization of about 73% by the
  counting of section 6. The cap is that figure plus one such ECO,
  73.53%, rounded up to the next whole percent: 74%.

The routed derivative measures 72.7% (R17), so an ECO of release 1.1's
size would leave it at about 73.2%.

13.6 Spare cells
----------------

``flow/spare_cells.tcl`` runs after the first global placement, before
the chains are stitched. Group points lie at the centres of a grid over
the core with the fewest cells whose half-diagonal is at most 14 um: 9 x
5 cells of 17.82 x 21.38 um, 45 groups. A point on an SRAM, a halo, a
pin-edge blockage or a tap moves to the nearest free place in two
adjacent rows. Each group, named ``spare_rLcC_*``, holds two
``SDFHx1_ASAP7_75t_R`` flops (the design's scan flop type), a TIEHI and a
TIELO cell, a NAND2, a NOR2, two inverters, a buffer, an AOI22, an OAI22
and an XOR2 (all x1, except the x2 buffer).

- The gates have every input on a tie cell of their group (NAND2 and
  AOI22 on TIEHI, the others on TIELO) and their outputs open. They and
  the tie cells are FIRM and do-not-touch, so repair, resizing and filler
  insertion leave them alone.
- The flops have D on the group's TIELO, the clock pin on ``core_clk``
  and SE on ``scan_en``; the stitch puts them on the chains and the tree
  builder clocks them like any register. They are FIRM, so that they stay
  in their group, and not do-not-touch, since the tree builder stops on
  such a flop.

Every point of the rows is within 14.3 um of a group's centre, and the
spare cells are 0.99% of the routed cell area (72.8 of 7,384.3 um2). ``views_1.3/spare_cells.csv``
maps the groups, and section 8 of the integration notes says how a
metal-only change takes a spare cell into use.

13.7 Grid
---------

The M8 and M9 mesh is release 1.0's pattern laid out again for the new
die: the M9 pitch of 4.05 um divides the 162.00 um width (40 pitches), so
the straps of abutted copies line up, and the die carries 40 M9 straps of
each net. The M5 and M6 mesh of release 1.2 lies over the
retransmission-queue SRAM. The macro's static drop limit is 1.25% per
rail, its share of the 2.5% from the bumps; it measures 0.84% (5.9 mV) at
the specification's SRAM loads, with 36.3 mW on the workload at TT.

13.8 Scan
---------

Seven ``core_clk`` chains of 1,479 or 1,480 flops and one ``ring_clk``
chain of 67 hold all 10,421 scan flops: every register with a scan twin,
the 59 registers of the 1.1 ECO and the 90 spare flops. The four
asynchronously asserting flops of the reset synchronizers have no scan
twin, as in every release.

14 Release 1.4, the metal-only ALERT change
===========================================

Release 1.4 is release 1.3 with one register added, ``ALERT`` (interface,
sections 5.2 and 6), made on release 1.3's routed layout in metal alone.
The chip's base-layer masks and its masks from V5 up are made from
release 1.3, so the change adds, removes, moves and resizes no cell and
draws only M2 to M5 and the vias V1 to V4. It is a drop-in for release
1.3: the same outline, pins, pin order, LEF, clock tree and chains.
Releases 1.0 to 1.3 stay as they are. The figures below come from run R19
of the run records.

14.1 Function and sources
-------------------------

``compact_eco/rtl.patch`` changes ``dls_regs`` alone: one flag register,
its next state ``!reset & (overrun | drop | (flag & !clear))`` with
``clear = access & !access_write & (access_addr == 8'h0C)``, and the read
of 0x0C. ``compact_eco/compact_eco.mk`` copies release 1.1's patched
sources (``build/eco/src``) to ``build/compact_eco/src`` and applies the
RTL and bench patches there, so release 1.1's ECO sources, which are
also release 1.3's RTL, do not change. The copy is synthesized with
release 1.1's script; that netlist is the reference of the equivalence
check and is never placed. The bench keeps release 1.1's twelve runs:
the new cases ride in runs 9 and 10 with release 1.1's ECO cases.

14.2 Patch
----------

No tool derives the patch. It is read off release 1.3's netlist, not the
RTL, since synthesis folded the events into the counters' logic: the
overrun event reaches ``OVERRUNS`` already ANDed with the reset, and the
drop event exists only as the push decode that feeds ``RTX_DROPS``.
``compact_eco/patch.toml`` names each net that the patch taps and the pin
that drives it, and the stage refuses a netlist in which a driver
differs. A tap whose net runs on M6 or above is avoided where a net of
the same function lies lower, since the router joins new loads to a
net's wire wherever it is nearest (section 14.4); the address decode is
therefore taken as ``access_addr[7:4] == 0`` and ``access_addr[3:0] ==
4'hC`` in true form.

.. list-table:: Nets of release 1.3 that the patch taps
   :header-rows: 1
   :widths: 12 30 58

   * - Tap
     - Net (driver)
     - Function
   * - ``hi0``
     - ``u_regs._0344_`` (``u_regs._1054_``)
     - ``access_addr[7:4] == 0``, the read multiplexer's decode
   * - ``lo12``
     - ``u_regs.g_rate[12].u_gate._01_`` (its ``_03_``)
     - ``access_addr[3:0] == 4'hC``, from the write decode of rate entry 12
   * - ``access``
     - ``net1003`` (``rebuffer1011``)
     - the capture enable of ``core_rdata``
   * - ``write_n``
     - ``u_regs._0091_`` (``access_write`` QN)
     - ``!access_write``
   * - ``drop``
     - ``u_regs._0704_`` (``u_regs._1414_``)
     - ``push & push_drop``, the push decode that feeds ``RTX_DROPS``
   * - ``nr``
     - ``net2807`` (``rebuffer2815``)
     - ``!reset``
   * - ``ovr_r``
     - ``_7282_`` (``_8755_``)
     - ``overrun & !reset``
   * - ``rd0``
     - ``u_regs._0362_`` (``u_regs._1072_``)
     - bit 0 of release 1.3's read data
   * - ``flag_n``
     - ``scan_chain4_1380`` (``spare_r0c5_flop0`` QN)
     - the inverted flag, which also feeds the next flop of chain 4

The flag is ``spare_r0c5_flop0``, already on clock leaf 45 of
``core_clk`` and on chain 4, whose D leaves the group's TIELO net for the
next state. The logic takes 14 gates of three groups. AOI22 and OAI22
serve as 2-input gates: with A2 and B2 left on the group's TIEHI an AOI22
is ``NOR2(A1, B1)``, and with A2 and B2 left on TIELO an OAI22 is
``NAND2(A1, B1)``. Read data bit 0 of the capture multiplexer
(``u_regs._1073_/A1``) moves from ``rd0`` to the new read term.

.. list-table:: Spare gates taken
   :header-rows: 1
   :widths: 24 76

   * - Cell
     - Function
   * - ``spare_r0c4_nand2``
     - ``decn = NAND2(hi0, lo12)``
   * - ``spare_r0c4_inv0``
     - ``dec = INV(decn)``
   * - ``spare_r0c4_oai22``
     - ``selectn = NAND2(dec, flag)``
   * - ``spare_r0c5_inv0``
     - ``flag = INV(flag_n)``
   * - ``spare_r0c5_nand2``
     - ``readn = NAND2(access, write_n)``
   * - ``spare_r0c5_nor2``
     - ``clear = NOR2(decn, readn)``
   * - ``spare_r0c5_aoi22``
     - ``keep = NOR2(flag_n, clear)``
   * - ``spare_r0c5_inv1``
     - ``rd0n = INV(rd0)``
   * - ``spare_r0c5_oai22``
     - ``read = NAND2(rd0n, selectn)``, to ``u_regs._1073_/A1``
   * - ``spare_r1c5_nor2``
     - ``quiet = NOR2(drop, keep)``
   * - ``spare_r1c5_inv0``
     - ``held = INV(quiet)``
   * - ``spare_r1c5_nand2``
     - ``heldn = NAND2(nr, held)``
   * - ``spare_r1c5_inv1``
     - ``ovr_rn = INV(ovr_r)``
   * - ``spare_r1c5_oai22``
     - ``next = NAND2(ovr_rn, heldn)``, to the flag's D

14.3 Mapping and reach
----------------------

Seven groups lie within 30 um of the mean place of ``u_regs``'s cells
(87.4, 17.0 um): r0c4 at 8.8 um, r0c5 at 12.5 um, r1c4, r1c5 at 20.8 um,
r0c3, r1c3 and r0c6. The patch takes the three nearest groups that hold
the taps: r0c5 beside the read multiplexer and the access flops, r0c4
west of it by the rate decode, and r1c5 north of it by the push decode,
the reset buffers and the overrun event. Every new net is shorter than
the 40 um half perimeter above which the stage asks for a spare buffer;
the longest are ``next`` and ``keep`` between r0c5 and r1c5 (25.3 and
24.4 um).

.. list-table:: Spare cells needed against those in reach
   :header-rows: 1

   * - Kind
     - Needed
     - In the seven groups
   * - NAND2 and OAI22
     - 6
     - 14
   * - NOR2 and AOI22
     - 3
     - 14
   * - INV
     - 5
     - 14
   * - Flops
     - 1
     - 14

Before anything is wired the stage times the paths through the spare
gates at SS with wires estimated from the placement: +69.4 ps into
``core_rdata[0]`` and +229.8 ps into the flag. On the routed, extracted
layout they are +75.9 ps (release 1.3: +135.9 ps on that endpoint) and
+223.4 ps; hold through the spare gates is at least +85.4 ps at FF.

14.4 Wiring in place
--------------------

A plain incremental route moves neighbouring nets and the clock trunks,
and destroying a changed net's wires would lose its shapes on held
layers (``net1638``, ``net2807`` and ``_7282_`` run on M6 and M7). Each
changed net is therefore edited where it lies:

1. ``cut`` removes from release 1.3's DEF the pins that change nets (the
   spare inputs that leave their tie nets, the flag's D and
   ``u_regs._1073_/A1``) and the wire that reached them: the via on the
   pin, and from there every dead end back to the last branch. No held
   shape is ever cut. Seven nets lose a pin.
2. A scratch session reads the cut DEF, applies the patch's connections,
   and makes every other net special, its shapes kept as special wiring,
   so that the router treats them as fixed and leaves them where they
   are. It then routes the 23 nets of the patch, the 14 new ones and the
   9 tapped ones with their own wiring kept, on M2 to M5 alone.
3. ``splice`` takes from the scratch DEF only the new shapes of each net
   (an old segment split at a new joint counts as old), appends them to
   the cut DEF, refuses any new shape on V5 and above, and checks every
   changed net for a single piece of metal.
4. The final database is release 1.3's own with the patch's connections
   and the 29 changed nets' wiring written into it, so every other net,
   cell and pin is release 1.3's. A database read back from the DEF
   instead listed the supply pins first in the LEF (R19).

Two ways of routing a tap from a pin of its own were tried first and
left violations at the pins they started from (R19).

.. list-table:: Shapes changed against release 1.3 (``make compact-eco-shapes``)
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
   * - M1 and V5 to M9
     - 0
     - 0

The 29 changed nets are the plan's figure, and the level's goal bounds
``nets_rerouted`` by it.

15 Release 1.5, the low-power macro
===================================

Release 1.5 is release 1.4's function at release 1.4's clock, outline,
pins and pin order, with the clocks of idle SRAMs and idle register
groups stopped. It is implemented again from synthesis to GDS with
release 1.3's floorplan, SRAM placement, grid, spare-cell groups, scan
and utilization cap, so it is a drop-in for release 1.4 in the chip's
floorplan (the same LEF and pin order) at the chip's next base-layer
tapeout. Releases 1.0 to 1.4 stay as they are. The figures below come
from run R21 of the run records.

15.1 Where release 1.4's power goes
-----------------------------------

Release 1.4 draws 36.28 mW on the workload at TT (26.55 us, about 26,100
``core_clk`` cycles; the bench runs the clock at 1018 ps). The split
below is ``scripts/power_split.py`` on release 1.4's own sign-off power
report, its instances and its workload activity. The parts add up to the
report's total.

.. list-table:: Power of release 1.4 on the workload at TT
   :header-rows: 1
   :widths: 40 12 48

   * - Part
     - mW
     - Note
   * - SRAM clock pins
     - 18.50
     - The kit's SRAM model charges the same energy on every clock edge,
       enabled or not, and every SRAM is clocked in every cycle (2.64 mW
       each)
   * - SRAM loads of the specification
     - 8.30
     - A fixed adder a macro; no change reduces it
   * - SRAM leakage and other pins
     - 0.94
     -
   * - 3,661 flops clocked in every cycle
     - 4.56
     - Lanes 9 x 175 (2.11 mW), grant 594, sequencer 578, slot control
       292, throughput update 222, ingest 131, registers 114, spare flops
       90, reciprocal 61, reset synchronizer 4
   * - 6,695 flops behind the 48 existing gates, and the gates
     - 0.27
     - Rate tables, candidate lists, served table, drained mask, maps
   * - 69 flops on ``ring_clk``
     - 0.01
     - Ring node and its reset synchronizer
   * - Clock-tree buffers (462)
     - 2.44
     - 2.34 mW of it in the 208 that feed ``core_clk``'s ungated sinks
   * - Logic, ties and the rest
     - 1.27
     -

The SRAMs' chip enables are high in 0.37% of the workload's cycles for
the retransmission queue and 4.9% to 24.1% for the six banks (11.2% on
average, 0.783 summed).

The estimates made before the change, against this split, were:

* SRAM clock gates: the SRAM clock pins fall from 18.50 mW to 2.07 mW
  (0.783 x 2.64 mW), which gives 19.85 mW with nothing else changed.
* Register clock gates: 2,918 of the 3,661 flops that load in every cycle
  are in groups that qualify (section 15.2). They draw 3.6 mW at full rate
  and their enables are on in 0.2% to 29% of the cycles, so about 3 mW is
  saved, less the new gates' own clock power, plus the share of the
  ``core_clk`` tree (2.34 mW) that moves behind the gates.
* Both: about 15 to 16.5 mW, under the goal of 18.0 mW.

15.2 Register clock gates
-------------------------

``low_power/rtl.patch``, applied by ``low_power/low_power.mk`` to a copy
of release 1.4's patched sources in ``build/low_power/src``, puts one
clock gate (``dls_clock_gate``, with ``scan_en`` as its test enable) on
each group of registers that shares a valid or load condition. A group
is gated only where it has about 8 flops or more, its enable is off for
most of the slot (at most about 70% on the workload), and its enable
path has about 150 ps of slack at SS, because the gate's clock leads its
flops by about a stage and its enable setup is 45 to 96 ps against about
33 ps for a flop. No enable comes from an input port.

Every enable is a register's output or a few gates of decode on
registers, except the grant FIFO's word enables, which take the FIFO's
write strobe from the sequencer's grant logic. That strobe reached the
write pointer in release 1.3 with +248.1 ps at SS. The table gives each
gated group with its enable, the share of the workload's cycles in which
the enable is high, and the enable's worst setup slack at SS in release
1.5, where the gates stand (``make low-power-gates``, from the routed
layout and the sign-off run's activity).

.. list-table:: Register groups gated in release 1.5
   :header-rows: 1
   :widths: 30 8 8 30 10 10

   * - Group
     - Gates
     - Flops
     - Enable
     - Duty
     - Slack (ps)
   * - Lane stage 5 fields, each lane
     - 9
     - 504
     - ``in_valid``
     - 29.4%
     - +611.9
   * - Lane stage 6 fields
     - 9
     - 666
     - ``s5_valid``
     - 18.0% to 18.5%
     - +594.1
   * - Lane stage 7 fields
     - 9
     - 369
     - ``s6_valid``
     - 18.0% to 18.5%
     - +611.5
   * - Grant FIFO words
     - 8
     - 520
     - ``push`` and the word's write pointer
     - 0.04% to 0.05% each
     - +169.3
   * - Sequencer ranks
     - 1
     - 90
     - ``count_valid``
     - 0.5%
     - +675.4
   * - Sequencer compare fields
     - 1
     - 65
     - state ``RANK``
     - 0.8%
     - +527.3
   * - Sequencer count fields
     - 1
     - 36
     - ``rank_valid``
     - 0.5%
     - +600.5
   * - Sequencer step registers
     - 1
     - 35
     - ``advance``
     - 0.6%
     - +341.3
   * - Sequencer check, pick and size registers
     - 3
     - 207
     - state ``CHECK``, ``PICK``, ``SIZE``
     - 0.2% to 0.5%
     - +502.8
   * - Retransmission entry
     - 1
     - 28
     - queue state ``WAIT``
     - 0.2%
     - +659.7
   * - Slot control stage 1 to 4 fields
     - 4
     - 130
     - ``pass_run``, ``s1_valid``, ``s2_valid``, ``s3_valid``
     - 29.4%
     - +603.4
   * - Slot control CQI and buffer words
     - 2
     - 97
     - ``s1_read``, ``s1_read | s1_lookup``
     - 14.7%, 14.9%
     - +533.7
   * - Slot count
     - 1
     - 16
     - ``accept | reset``
     - 0.4%
     - +252.3
   * - Throughput active word
     - 1
     - 64
     - ``active_read_reg``
     - 18.4%
     - +667.1
   * - Throughput shadow word, average, increment
     - 2
     - 91
     - port states ``HOLD`` and ``READ``
     - 8.6%
     - +570.5
   * - Total
     - 53
     - 2,918
     -
     -
     - +169.3

The groups that already had a load enable (the grant FIFO words, the
sequencer's step, check, pick, size, rank and entry registers, the
throughput words and the slot control's CQI, buffer and slot count)
hold exactly what they held before. The lane stages, the slot control's
stage fields and the sequencer's compare and count fields loaded in every
cycle and now hold their last values while their stage is idle. Each of
them is read only under its stage's valid bit, so the interface
(interface document, sections 3 to 6) is unchanged, and the bench's
twelve runs and the decision's 2,294 cycles are release 1.4's.

These keep a clock in every cycle (744 flops, 0.89 mW):

* The grant stream's output register (64 flops). Its load,
  ``!port_valid || grant_tready``, follows the ``grant_tready`` pin and is
  on in every cycle of the workload, so it keeps its enable on the D side.
* The ingest port word (128 flops), whose load follows ``ingest_tvalid``,
  an input port.
* The throughput update's operation words (48 flops). They load whenever
  an operation may start, so that no enable waits for the port
  arbitration; gating them would put the arbitration on the enable path.
* The register file (115 flops), the reciprocal stages (61 flops), which
  have no valid bit, and the valid bits, pointers and state registers of
  every unit.
* The 90 spare flops, which the layout adds on the ungated tree so that a
  metal-only change can clock them.

15.3 SRAM clock gates
---------------------

Each SRAM wrapper clocks its macro through a clock gate whose enable is
the macro's own chip enable, so the macro sees a clock edge only in a
cycle that accesses it. The gate's test enable is ``scan_en``.

Releases 1.0 to 1.4 take each SRAM clock pin off the tree before it is
built and then hang it on a buffer of its own, beside the pin, fed from
the parent net of the nearest leaf that reaches ``core_clk`` through
buffers alone. Hanging the gate behind a leaf instead would add a stage
to the SRAM pins, which are the latest sinks. Under the level setting
``SRAM_CLOCK_GATES`` (off for releases 1.0 to 1.4) the clock-tree step
takes the gate's clock pin off the tree instead, and puts the gate where
the buffer stood: beside the SRAM's clock pin, fed from the parent net of
the nearest ungated leaf, and sized after that leaf (ICGx4 or ICGx5,
LVT). The step stops unless the gate's clock pin reaches ``core_clk``
through buffers alone and the SRAM pin is on the gate's output.

.. list-table:: SRAM clock gates of release 1.5
   :header-rows: 1

   * - SRAM
     - Gate
     - Leaf
     - Enable duty
     - Pin arrival at SS (ps)
   * - ``u_cqi_mem0``
     - ICGx5
     - 11.4 um
     - 4.9%
     - 226.3
   * - ``u_cqi_mem1``
     - ICGx4
     - 6.9 um
     - 14.7%
     - 229.1
   * - ``u_thr_mem0``
     - ICGx4
     - 9.2 um
     - 14.3%
     - 223.4
   * - ``u_thr_mem1``
     - ICGx4
     - 3.4 um
     - 24.1%
     - 223.1
   * - ``u_bsr_mem0``
     - ICGx4
     - 12.4 um
     - 5.0%
     - 227.3
   * - ``u_bsr_mem1``
     - ICGx4
     - 14.4 um
     - 14.9%
     - 228.8
   * - ``u_rtx_mem``
     - ICGx4
     - 4.3 um
     - 0.4%
     - 222.6

The gate's clock-to-output delay is longer than the buffer's (about 60 ps
late at SS against 44 ps), and its parent nets arrive up to 10 ps later,
so the SRAM pins arrive about 20 ps later than in release 1.4 (202.5 to
207.5 ps) and are still the latest sinks. The skew over all 10,364 sinks is 42.9 ps of the
80 ps allowed. In the sign-off power run each SRAM's clock pin rises in
exactly the share of cycles in which its chip enable is high.

15.4 Figures
------------

The gating was judged at placement and at the clock tree with the
flow's power estimate (``make low-power-power-estimate``), which runs the
workload on the stage's netlist: 14.71 mW at placement, with an ideal
clock and no tree, and 16.19 mW after the tree. Sign-off gave 16.08 mW
on the routed layout.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4 (R19)
     - Release 1.5 (R21)
   * - Power on the workload at TT
     - 36.28 mW
     - 16.08 mW
   * - SRAM clock pins
     - 18.50 mW
     - 2.07 mW
   * - SRAM fixed loads, leakage and pins
     - 9.24 mW
     - 9.23 mW
   * - Flops clocked in every cycle
     - 4.56 mW (3,661)
     - 0.89 mW (744)
   * - Flops behind gates, and the gates
     - 0.27 mW (6,695 flops, 48 gates)
     - 1.12 mW (9,613 flops, 108 gates)
   * - Clock-tree buffers
     - 2.44 mW (462)
     - 1.73 mW (635)
   * - Logic and the rest
     - 1.27 mW
     - 1.04 mW
   * - Setup at SS, 5% OCV
     - +70.7 ps, TNS 0
     - +71.4 ps, TNS 0
   * - Hold at SS and FF
     - +38.1 and +9.8 ps
     - +38.4 and +12.8 ps
   * - ``core_clk`` insertion and skew at SS
     - 223.3 and 25.2 ps
     - 247.0 and 42.9 ps
   * - Clock slew at TT
     - 27.7 ps
     - 28.6 ps
   * - Static IR drop
     - 0.84% (5.9 mV)
     - 0.52% (3.6 mV)
   * - Placed cells, cell area
     - 44,999, 7,384.3 um2
     - 44,275, 7,333.0 um2
   * - Utilization
     - 72.7%
     - 72.4%
   * - Wire length
     - 274,050 um
     - 263,217 um

Flops behind gates draw more than before because 2,918 more of them sit
there, and the tree has 173 more buffers, 463 of its 635 behind gates,
where they switch only with their gates.

16 Release 1.6, the 1105.92 MHz grade of the low-power macro
============================================================

Release 1.6 is release 1.5's function and clock gating at a ``core_clk``
period of 904.22 ps, for the compact row of the chip variant whose core
clock runs at 1105.92 MHz. It is implemented again from synthesis to GDS
in release 1.5's outline, with release 1.5's pins, pin order, floorplan,
grid, spare-cell groups and SRAM clock gates, so its LEF differs from
release 1.5's only in its obstructions, and the compact row of either
chip variant takes either grade. The RTL is release 1.5's, with no grade
patch. The level is ``enfield_dls_low_power_fast`` (build folder
``build/low_power_fast``). Its settings are release 1.5's with release
1.2's period, functional constraints and SLVT repair; each is off for the
other levels. The figures below come from run R23 of the run records, on
the second of its two layouts.

16.1 Where the time came from
-----------------------------

The period is 113.03 ps shorter than release 1.5's. Release 1.3's path
classes less that put six classes between -54 and 0 ps. The table gives
each class's worst setup slack at SS on release 1.5's netlist, synthesized
again at the new period, through the stages of the flow
(``make low-power-fast-classes``). The placement figures are taken with
ideal clocks, before and after the placement step's timing repair. The
last column reads the final database with sign-off's own extraction.

.. list-table:: Worst setup slack by class at SS (ps)
   :header-rows: 1
   :widths: 24 11 11 10 10 10 10 14

   * - Class
     - Release 1.3 less 113 ps
     - Placement, before repair
     - Placement
     - Clock tree
     - Global route
     - Final
     - Sign-off extraction
   * - Lane stage 5 to 6
     - -53.9
     - -32.7
     - +24.4
     - +27.2
     - +28.2
     - +37.1
     - +43.5
   * - Lane stage 6 to 7
     - -43.4
     - +78.9
     - +76.2
     - +34.6
     - +39.6
     - +48.2
     - +55.8
   * - Candidate-list loop
     - -21.1
     - +73.1
     - +69.1
     - +49.4
     - +43.3
     - +51.3
     - +60.1
   * - Sequencer ranking
     - -12.8
     - +46.9
     - +72.2
     - +49.3
     - +40.5
     - +50.8
     - +55.3
   * - Average adder
     - -11.6
     - +84.2
     - +102.5
     - +51.8
     - +55.8
     - +54.1
     - +59.8
   * - Register read multiplexer
     - -0.3
     - +81.5
     - +105.0
     - +49.6
     - +32.9
     - +47.9
     - +58.9
   * - ``grant_tready``
     - +23.7
     - +58.3
     - +87.0
     - +47.1
     - +53.2
     - +54.6
     - +54.8
   * - Paths into the SRAMs
     -
     - +117.3
     - +123.1
     - +16.5
     - +38.1
     - +57.6
     - +72.2
   * - Paths from the SRAMs
     -
     - +290.8
     - +296.2
     - +256.6
     - +254.1
     - +257.0
     - +259.6
   * - Enables of the 48 older gates
     -
     - +269.5
     - +304.2
     - +199.6
     - +204.1
     - +204.5
     - +221.2
   * - Enables of the 53 register gates
     -
     - +255.9
     - +278.1
     - +114.2
     - +131.3
     - +143.6
     - +154.2
   * - Enables of the 7 SRAM gates
     -
     - +132.5
     - +168.3
     - +94.6
     - +123.0
     - +156.8
     - +160.6
   * - Other inputs, outputs
     -
     - +58.3, +91.6
     - +87.0, +88.8
     - +45.5, +114.1
     - +53.2, +124.2
     - +54.6, +123.8
     - +54.8, +131.3

Synthesis at the new period gave the time. With the period in the
synthesis constraints and timing-driven placement, every class but lane
stage 5 to 6 had met before the placement's timing repair. That class
missed by 32.7 ps on 9 endpoints, and repair closed it by Vt swaps and
sizing (8,093 cells resized, 193 buffers in, 113 out). The placement then
had 1,982 SLVT cells, 5.0% of its logic cells; the final layout has 1,527
(3.5%), since repair at the later stages gives back time that is not
needed. Utilization is 72.1% against the cap of 74%, below release 1.5's
72.4%, so the area room of about 274 um2 was not used.

No placement group and no useful skew was needed, so the tree and the
port budgets' mean arrival are the tree builder's own. Sign-off holds the
port registers within 11.4 ps of their mean arrival at SS, against 45.2
ps (5% of the period). No clock gate was moved, bypassed or removed, and
no enable was moved to the D side.

16.2 Clock-gate enables
-----------------------

The SRAM gates' enables are read after the clock tree, where each SRAM
gate stands beside its SRAM's clock pin a stage ahead of the flops that
launch its chip enable (finding LF-01). Their worst slack falls from
+168.3 ps at placement, with ideal clocks, to +94.6 ps at the clock tree,
and is +160.6 ps with sign-off's extraction, so the chip-enable cones
needed no repair of their own. The register gates' enables have at least
+114.2 ps at the clock tree and +154.2 ps at sign-off's extraction, the
grant FIFO words' write strobes again the tightest. The paths into the
SRAMs are the tightest class at the clock tree (+16.5 ps, the slot
control's bank select into a throughput SRAM's address) and +72.2 ps at
sign-off.

16.3 Hold and repair buffers
----------------------------

Hold is repaired at SS and FF after setup repair. The table counts the
cells that repair added to each routed layout (``scripts/repair_buffers.py``).
A hold buffer counts as on a scan path when every path through its chain
of buffers ends on a scan input.

.. list-table:: Repair and hold buffers by kind
   :header-rows: 1

   * - Kind
     - Release 1.2
     - Release 1.5
     - Release 1.6
   * - Hold buffers on functional paths
     - 919
     - 790
     - 888
   * - Hold buffers on scan paths
     - 2,160
     - 2,827
     - 2,981
   * - Setup and electrical repair
     - 1,803
     - 2,724
     - 2,618
   * - Port buffers
     - 237
     - 238
     - 237
   * - In all
     - 5,119
     - 6,579
     - 6,724

Hold at FF is +8.1 ps at sign-off, against +12.8 ps in release 1.5, on a
path from the ingest register into a BSR SRAM's write data, which rests
on the SRAM's typical view. Timing repair at 904.22 ps removed the
``test_mode`` port buffer of the first layout as a buffer on a constant
net, which left 11.2 fF on the pin. The level marks that buffer
``dont_touch`` (``KEEP_TEST_MODE_BUFFER``), and the pin is one buffer's
input again. Two ingest data inputs and ``scan_in[0]`` have a hold
buffer beside the pin in place of the port buffer, and ``ring_rst_n`` a
slew buffer.

16.4 Figures
------------

The power rises with the clock from release 1.5's 16.08 mW to 17.73 mW,
under the goal of 20.0 mW. The flow's estimate (``make
low-power-fast-power-estimate``) gave 16.28 mW at placement, with an ideal
clock, and 17.84 mW after the tree.

.. list-table:: Release 1.6 against releases 1.2 and 1.5
   :header-rows: 1

   * - Figure
     - Release 1.2 (R15)
     - Release 1.5 (R21)
     - Release 1.6 (R23)
   * - ``core_clk``
     - 904.22 ps
     - 1017.25 ps
     - 904.22 ps
   * - Setup at SS, 5% OCV
     - +43.6 ps, TNS 0
     - +71.4 ps, TNS 0
     - +43.6 ps, TNS 0
   * - Hold at SS and FF
     - +37.8 and +12.3 ps
     - +38.4 and +12.8 ps
     - +36.1 and +8.1 ps
   * - Shift mode, setup and hold at SS
     - +3.51 ns and +37.8 ps
     - +3.35 ns and +38.4 ps
     - +3.52 ns and +36.1 ps
   * - SLVT share
     - 4.7% (2,063)
     - 0
     - 3.5% (1,527)
   * - ``core_clk`` insertion and skew at SS, all sinks
     - 234.2 and 40.5 ps
     - 247.0 and 42.9 ps
     - 234.9 and 48.6 ps
   * - Clock slew at TT
     - 26.1 ps
     - 28.6 ps
     - 27.2 ps
   * - Power on the workload at TT
     - 40.71 mW
     - 16.08 mW
     - 17.73 mW
   * - Leakage
     - 0.94 mW
     - 0.92 mW
     - 0.94 mW
   * - Static IR drop
     - 0.91% (6.4 mV)
     - 0.52% (3.6 mV)
     - 0.45% (3.2 mV)
   * - Placed cells, cell area
     - 43,459, 7,246.3 um2
     - 44,275, 7,333.0 um2
     - 43,963, 7,276.8 um2
   * - Utilization
     - 56.7%
     - 72.4%
     - 72.1%
   * - Wire length
     - 262,459 um
     - 263,217 um
     - 267,389 um

The power by part is in the integration notes, section 11.

16.5 The bench at 904.22 ps
---------------------------

The locked bench runs at the level's period, and 15 of its 16 runs pass
on the RTL and on both netlists. The run with release 1.4's ``meet`` case
fails. The case reads ``ALERT`` with an event placed in the read's
capture cycle, which the bench first finds by a binary search on the
event counters, counting core edges from the read's ring header. The
bench picks the header so that the request edge, 3.5 ring cycles later,
falls 0.2 to 0.65 into a ``core_clk`` cycle. At 1017.25 ps that puts every
header 0.45 to 0.84 into a cycle, and the capture cycle is always 73
core edges after it. At 904.22 ps, 70 ns is 77.4 core cycles, so the
chosen headers fall 0.14 to 0.23 or 0.79 to 0.93 into a cycle, on both
sides of an edge. The capture cycle is then 81 or 82 core edges after the
header, and the offset that the search returns misses it by one edge in
some reads (a probe of the bench printed the header's phase and the
capture edge for each of 20 reads). The case passes on the same RTL at
1017.25 ps, and at 900 and 910 ps, and fails at 904, 904.22 and 905 ps.

The bench is locked, so the run stays in and fails, and it is open in
the pending list with coverage and mutants, which need every run to
pass. A probe configuration without the ``meet`` case, at 904.22 ps,
reached 100% of lines, 99.7% of branches and 28 of 30 and 20 of 20
mutants. The mending is a bench change: a phase window that is derived
from the period, or a count from the request edge. Section 16.6 gives the
correction, with which release 1.6 signs off (R25).

16.6 The bench's timed reads at any period
------------------------------------------

Release 1.6 has a bench of its own: release 1.5's, with the level's patch
``low_power_fast/tb.patch``, in ``build/low_power_fast/src/tb``
(``make low-power-fast-sources``). The level's design file names it, and
the RTL stays release 1.5's. The locked bench, cases and workload don't
change, and releases 1.4 and 1.5 keep the bench that they were signed
off with.

The cause is the count from the header. The number of core edges between
a header at phase h of its core cycle and its request edge 70 ns later is
floor(h + 70/T) - floor(h). At T = 1017.25 ps the window admits only
headers for which it is 69; at 904.22 ps it admits headers on both sides
of the step from 77 to 78.

The correction:

- **Origin.** A timed read's events are counted from the timing origin,
  the core edge ``TIMED_ORIGIN`` = 32 edges before E1, the first core
  edge after the request edge (specification, section 4.2). E1 is taken
  from the request edge's time (header plus 70 ns) and the simulated
  ``core_clk`` period, never by counting core edges from the header. An
  event at offset N is sampled on the (N + 2)nd core edge after the
  origin, so the capture search finds 32 whatever the period. The
  constant lies from 2 to 63: at 1 or 0 the search ends with its lower
  bound at 0 and fails, and above 63 the origin can lie before the
  header at 1100 ps, where E1 is 64 or 65 edges after it.
- **Window.** The request edge only has to stay off a core edge, so it
  may fall 0.1 to 0.9 into a cycle. The wait for such a header fails
  with its own message after 400 ring cycles.
- **Check at the ports.** Every capture search of a case must return
  the case's first offset, and that offset must be 32; each fails with
  its own message. The check adds no events, so the case files' counts
  stay valid.
- **Trace.** Under ``+timed_trace`` the bench prints each timed read's
  request phase and origin and each case word. Sign-off does not set it.

The search, its range and steps, the meet reads one edge early and in the
capture cycle, the expected values and the case files are unchanged.
``make low-power-fast-bench-sweep`` builds release 1.5's bench, the
corrected bench, a copy of the corrected bench with the old origin, and
both benches on each of the eight faulty copies of ``dls_regs``
(``tests/cases/alert_faults/``), runs them and judges the tables. It takes
about a minute and is a landing check. Its figures are in the run
record R25.

17 Release 1.7, the column macro
================================

Release 1.7 is release 1.5's function, clock gating and clock (983.04
MHz) for a chip that stacks the four copies in one column, with the L2
cluster to the west, the downlink PHY control to the east, and the
register ring and the slot strobe running from the northern copy to the
southern one. It is implemented again from synthesis to GDS in a 108.00 x
162.00 um outline with the pins on the edges that the column needs, so it
is not a drop-in for any earlier release. Releases 1.0 to 1.6 stay as
they are. The level is ``enfield_dls_column`` (build folder
``build/column``, files in ``column/``).

17.1 Function, sources and files
--------------------------------

The RTL is release 1.5's, as ``low_power/low_power.mk`` builds it, and the
bench is release 1.6's (release 1.5's bench with
``low_power_fast/tb.patch``), with release 1.5's cases and workload at
1017.25 ps. The ports, their names and their protocols are unchanged. The
constraints are release 1.0's ``func`` and ``shift`` files. The settings
are release 1.5's, and four more give the level its outline, SRAM
placement, pin plan and grid. Each is unset for the other levels.

.. list-table:: What the column macro adds
   :header-rows: 1

   * - Setting
     - Release 1.7
     - Releases 1.0 to 1.6
   * - ``OUTLINE_FILE``
     - ``column/outline.tcl``
     - ``flow/outline.tcl`` or ``compact/outline.tcl``
   * - ``MACRO_PLACEMENT``
     - ``column/macros.tcl``
     - ``flow/floorplan.tcl`` or ``compact/macros.tcl``
   * - ``PIN_PLAN``
     - ``column/pins.tcl``
     - the edges in ``flow/pins.tcl``
   * - ``PDN_COLUMN``
     - 1: M9 straps from the south edge to the north edge, each a whole pin
     - M9 straps inside the core

17.2 Outline
------------

The outline is the column's slot for one copy: 108.00 x 162.00 um, release
1.5's 17,496 um2 turned on end, with release 1.0's margins (0.81 and 0.54
um), so the core is 106.38 x 160.92 um of 1,970 sites by 596 rows.
``flow/outline.py --die 108.00 162.00`` writes it from the level's
synthesized netlist (6,647.7 um2 of scan-sized cells, 5,003.5 um2 of
SRAMs, 68.06% of the core), and it is committed as ``column/outline.tcl``.
The height is the column's pitch.

17.3 Floorplan
--------------

The data flow runs from west to east. Ingest at the west edge writes the
shadow half of all six banks. The active CQI bank feeds the lanes, the
active throughput bank feeds the reciprocal, whose result goes to every
lane, and the candidate lists feed the sequencer. The sequencer reads the
active buffer-status bank on a UE's first grant and pops the
retransmission queue, and the grant logic leaves at the east edge. No
SRAM is written during assignment. ``column/macros.tcl`` places the SRAMs
as listed below, each pair's pin edges facing its channel, each lower
edge on a multiple of 2.16 um (rows and M4 pin tracks), with a 1.0 um
halo and a 3.8 um pin strip in front of every pin edge as in releases
1.3 to 1.6.

.. list-table:: SRAM placement (lower left corner, um)
   :header-rows: 1

   * - Macro
     - Orientation
     - Place
     - Reason
   * - CQI pair, ``u_cqi_mem0`` and ``u_cqi_mem1``
     - MY and R0
     - (55.75, 75.60) and (90.47, 75.60)
     - against the north edge at the east side, the eastern macro on the core edge, 18 um channel; meets the east edge only above the grant band
   * - Throughput pair, ``u_thr_mem0`` and ``u_thr_mem1``
     - MY and R0
     - (13.23, 2.16) and (45.95, 2.16)
     - west end of the south row, nearer the ingest logic, 16 um channel
   * - Buffer-status pair, ``u_bsr_mem0`` and ``u_bsr_mem1``
     - MY and R0
     - (64.83, 2.16) and (89.19, 2.16)
     - east end of the south row, back to back with the throughput pair 2.16 um apart, 16 um channel
   * - Retransmission queue, ``u_rtx_mem``
     - R0
     - (64.83, 45.36)
     - on the western buffer-status macro, halos touching, pins facing west toward the sequencer

The south row spans 13.23 to 97.55 um, so its halos stay 12.2 um from the
west edge and 9.5 um from the east edge. At 13.23 um no M9 strap lies
over a pin edge of the row. The CQI channel keeps the 18 um of releases
1.3 to 1.6, for the multiplexers of 256 read bits. The two south channels
are 16 um, for 128 and 64 read bits, which leaves 6 um of cells between
the pin strips. The cells are placed freely, as in releases 1.2 to 1.6.
The lane tiles are expected beside and below the CQI pair, with the
sequencer's ranking, the lane's rate read and the register read
multiplexer among them.

The rows left to the cells, less the pin strips, are given below by
region (``scripts/floorplan_regions.py`` on the level's floorplan). The
scan-sized cells take 6,647.7 um2 of the 9,898.5 um2 before taps, spare
cells and repair buffers.

.. list-table:: Rows by region
   :header-rows: 1

   * - Region
     - Box (um)
     - Rows (um2)
     - Share
   * - West of the CQI pair, above the south row
     - 0.81, 45.16 to 54.75, 161.46
     - 6,263.3
     - 63.3%
   * - Below the CQI pair
     - 54.75, 45.16 to 107.19, 74.60
     - 1,394.1
     - 14.1%
   * - CQI channel
     - 72.47, 74.60 to 90.47, 160.60
     - 731.6
     - 7.4%
   * - West of the south row
     - 0.81, 0.54 to 13.23, 45.16
     - 508.4
     - 5.1%
   * - East of the south row
     - 97.55, 0.54 to 107.19, 45.16
     - 385.5
     - 3.9%
   * - Throughput channel
     - 29.95, 1.16 to 45.95, 45.16
     - 293.8
     - 3.0%
   * - Buffer-status channel
     - 73.19, 1.16 to 89.19, 45.16
     - 290.7
     - 2.9%
   * - Rows above the CQI pair and below the south row
     -
     - 31.0
     - 0.3%

``column/pins.tcl`` places the pins at the 0.48 um pitch of releases 1.3
to 1.6, west and east on M4 and north and south on M5. The ring and
strobe pins take the same order and the same x on the north and south
edges, so each output lands on the input of the copy below. The band
lengths run from the first pin's centre to the last one's, and the
clearance is the distance from the band to the nearest SRAM halo.

.. list-table:: Pin bands
   :header-rows: 1

   * - Edge
     - Pins
     - Band (um)
     - Length
     - Nearest halo
     - Clearance
   * - West
     - ``ingest_*`` (131), ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - y 48.83 to 113.15, ``core_clk`` at 80.99
     - 64.32 um
     - ``u_thr_mem0``
     - 12.8 um
   * - East
     - ``grant_*`` (67), ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - y 29.29 to 69.61
     - 40.32 um
     - ``u_cqi_mem1``, 5.0 um above the band
     - 5.0 um
   * - North
     - ``strobe_in``, ``ring_in_valid``, ``ring_in_data[7:0]``
     - x 4.38 to 8.70
     - 4.32 um
     - ``u_cqi_mem0``
     - 46.1 um
   * - South
     - ``strobe_out``, ``ring_out_valid``, ``ring_out_data[7:0]``
     - x 4.38 to 8.70
     - 4.32 um
     - ``u_thr_mem0``
     - 3.7 um

The floorplan is judged at placement and global route on overflow, on
the ranking, the lane's rate read and the register read against release
1.5's figures, on the port windows and on utilization against the 74% cap
of release 1.3.

17.4 Grid and supply
--------------------

The column is fed from above. The chip runs straps on Pad, the kit's top
layer, east to west across the column, and joins each through V9 to every
M9 strap of its net that it crosses. Each net has four Pad straps a copy,
at a pitch of 40.5 um (a quarter of the column pitch, so they lie at the
same y in every copy), 2.0 um wide, with VDD centred at 10.125 um plus
multiples of 40.5 um and VSS 20.25 um above VDD. The LEF blocks M1 to
M9 over the die and leaves Pad free.

Inside the copy the grid is release 1.5's pattern. M9 straps 0.4 um wide
run north to south at a pitch of 4.05 um, 26 of VDD and 27 of VSS, and
reach the north and south edges, where they meet those of the copies
above and below. Each strap is one pin from edge to edge. M8 straps cross
them east to west, and the SRAM straps and the retransmission queue's
M5 and M6 mesh are laid out for the new places. Between two feed points
40.5 um apart each M9 strap carries about 5.7 uA/um, which drops about
1.1 mV at its middle, against about 18 mV for a copy fed only at its
north and south edges. The level's IR check is fed at the crossings
alone (``[power] sources`` in the level's configuration).

17.5 The floorplan at placement and global route
------------------------------------------------

The first placement of the floorplan above met every path class, and its
global route left no edge short of tracks, so the arrangement was kept
and no second layout was made. The table gives the worst setup slack at
SS of the three classes that the arrangement puts at risk, against
release 1.5's at the same stages (``make column-classes
column-reference-classes``), the last row with sign-off's extraction.

.. list-table:: Path classes of release 1.7 against release 1.5 (ps)
   :header-rows: 1

   * - Stage
     - Ranking, 1.5 and 1.7
     - Rate read, 1.5 and 1.7
     - Register read, 1.5 and 1.7
   * - Placement
     - +119.7, +71.6
     - +358.4, +283.1
     - +118.9, +122.3
   * - Clock tree
     - +31.8, +66.8
     - +335.9, +283.7
     - +118.2, +119.0
   * - Global route
     - +72.7, +54.9
     - +338.5, +285.3
     - +127.8, +119.2
   * - Routed, sign-off extraction
     - +82.0, +67.8
     - +349.1, +281.6
     - +141.3, +135.2

The three classes stay among the lane tiles, whose cells' mean place in
the routed layout is (31.7, 101.1) um, west of the CQI pair. The
ranking's ``compare_metric`` and ``ahead`` registers lie at (28.6, 80.4)
and (46.5, 65.4) um, the rate read's ``first_rate`` at (40.5, 146.4) um
and the register read's ``core_rdata`` at (43.9, 121.9) um (means of
their cells). The ranking loses 14 ps at sign-off against the row, where
its two register groups lie 14 um apart against 23 um here, and the rate
read 68 ps of its large margin. The register read keeps its slack.

The SRAM gates' enables, read after the tree with propagated clocks,
have +159.8 ps there and +180.6 ps with sign-off's extraction.

Global route ended with 3 gcell edges over the capacity left after the
15% held back on M5 to M7, each with free tracks, and none short of
tracks. The tightest place is at (33.1, 62.7) um, 84% of what detailed
routing can fill, above the mouth of the throughput channel, where the
west-to-east traffic between the lanes and the sequencer passes on M6.
The router then finished with no violation. The port registers lie
within 19.4 ps of their mean clock arrival at SS, against 50.9 ps, and
the routed utilization is 72.6% against the 74% cap.

17.6 Figures
------------

Release 1.7 met every target on its first layout, with no SLVT cell and
no useful skew, so no lever of releases 1.5 and 1.6 was needed. The table
gives its figures beside release 1.5's. The power by part is in the run
record R27.

.. list-table:: Release 1.7 against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.5 (R21)
     - Release 1.7 (R27)
   * - Outline
     - 162.00 x 108.00 um
     - 108.00 x 162.00 um
   * - Setup at SS, 5% OCV
     - +71.4 ps, TNS 0
     - +57.1 ps, TNS 0
   * - Hold at SS and FF
     - +38.4 and +12.8 ps
     - +39.5 and +11.4 ps
   * - Shift mode, setup and hold at SS
     - +3.35 ns and +38.4 ps
     - +3.46 ns and +39.5 ps
   * - SLVT share
     - 0
     - 0
   * - ``core_clk`` insertion and skew at SS, all sinks
     - 247.0 and 42.9 ps
     - 251.5 and 64.7 ps
   * - Clock slew at TT
     - 28.6 ps
     - 28.3 ps
   * - Power on the workload at TT
     - 16.08 mW
     - 15.80 mW
   * - Static IR drop, feed at the Pad crossings
     - not fed so (the row joins the strap ends)
     - 0.46% (3.25 mV) on ``VDD``, 0.43% on ``VSS``
   * - Static IR drop, every M9 pin at the supply
     - 0.52% (3.6 mV)
     - 0.30% (2.08 mV) on ``VDD``, 0.39% on ``VSS``
   * - Placed cells, cell area
     - 44,275, 7,333.0 um2
     - 44,689, 7,325.4 um2
   * - Repair and hold buffers
     - 6,579
     - 6,988
   * - Utilization
     - 72.4%
     - 72.6%
   * - Wire length
     - 263,217 um
     - 280,722 um
