..
   ===========================================================================
   interface.rst
   Enfield-DLS ports, formats and registers
   ===========================================================================

=====================================
Enfield-DLS interface
=====================================

1 Ports
=======

All ports are registered next to their pins. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. The table lists the
ports by edge.

.. list-table:: Ports
   :header-rows: 1
   :widths: 30 8 10 14 38

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - north
     -
     - scheduling clock, 983.04 MHz
   * - ``ring_clk``
     - in
     - north
     -
     - register ring clock, 50 MHz
   * - ``core_rst_n``
     - in
     - north
     - async
     - reset of the ``core_clk`` domain, active low
   * - ``ring_rst_n``
     - in
     - north
     - async
     - reset of the ``ring_clk`` domain, active low
   * - ``ingest_tdata[127:0]``
     - in
     - north
     - core
     - report and retransmission records
   * - ``ingest_tvalid``
     - in
     - north
     - core
     - record valid
   * - ``ingest_tlast``
     - in
     - north
     - core
     - last record of a slot's reports
   * - ``ingest_tready``
     - out
     - north
     - core
     - record accepted
   * - ``grant_tdata[63:0]``
     - out
     - south
     - core
     - grant and end-of-slot beats
   * - ``grant_tvalid``
     - out
     - south
     - core
     - beat valid
   * - ``grant_tlast``
     - out
     - south
     - core
     - set on the end-of-slot beat only
   * - ``grant_tready``
     - in
     - south
     - core
     - beat accepted
   * - ``strobe_in``
     - in
     - west
     - core
     - slot strobe from the west neighbour or the chip
   * - ``strobe_out``
     - out
     - east
     - core
     - ``strobe_in`` delayed by one register
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - west
     - ring
     - register ring from the west
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - east
     - ring
     - register ring to the east
   * - ``scan_en``
     - in
     - south
     - both
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - south
     - static
     - test mode: reset ports drive the resets directly
   * - ``scan_in[7:0]``
     - in
     - south
     - both
     - scan chain inputs; chain 7 is on ``ring_clk``
   * - ``scan_out[7:0]``
     - out
     - south
     - both
     - scan chain outputs

The Edge column gives the edges of the row of four copies, in which west
and east pins stand at identical offsets, so that ``strobe_out`` and
``ring_out_*`` of one copy land on ``strobe_in`` and ``ring_in_*`` of its
east neighbour. Release 1.7 has other edges, given in its section of the
integration notes, section 12.

2 Report ingest
===============

The ingest port is an AXI4-Stream slave with 128-bit beats, one record a
beat. Outside the holds of section 2.1, a record that waits at the port
is accepted 2 cycles after the record before it, or up to 3 cycles after
a UE report, and up to 6 cycles after a UE report while the update sweep
runs. A stream of UE reports is thus accepted every 3 cycles, or every 6
while the update sweep runs, and a stream of other records every 2
cycles. Records are processed in the order received. Bits 127:124 give
the record type.

.. list-table:: Record types
   :header-rows: 1

   * - Type
     - Record
   * - 1
     - UE report
   * - 2
     - retransmission request
   * - other
     - accepted and ignored

The UE report carries one UE's whole report.

.. list-table:: UE report (type 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - type, 1
   * - 123:116
     - UE index
   * - 115
     - throughput reset flag
   * - 114:111
     - QoS weight, 0 to 15
   * - 110:96
     - initial throughput in bytes per slot, used with the reset flag
   * - 95:72
     - buffer bytes
   * - 71:0
     - CQI of subband s in bits 4s+3:4s

A report writes the CQI and buffer words of the shadow banks, sets the
UE's bit in the shadow reported map, and updates the shadow throughput
word as section 2.9 of the specification states. A UE reported twice in
one slot keeps the last CQIs, buffer and weight. Its reset flag is the OR
of the reports, and the initial throughput is that of the last report
with the flag.

A retransmission request names one HARQ retransmission.

.. list-table:: Retransmission request (type 2)
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - type, 2
   * - 123:116
     - UE index
   * - 115:111
     - subband, 0 to 17
   * - 110:107
     - HARQ process
   * - 106:96
     - size in 16-byte units
   * - 95:0
     - ignored

A request is pushed at the tail of the retransmission queue. A request for
a subband above 17, or one that finds 64 entries queued, is dropped and
counts in ``RTX_DROPS``.

2.1 Slot boundaries
-------------------

``ingest_tlast`` marks the last record of a slot's reports. A strobe
takes every record accepted at or before its cycle 1, the edge after its
capture edge (specification, section 2.1). An accepted strobe's decision
serves them, and an overrun clears the reports among them with the shadow
reported map. From cycle 1, ``ingest_tready`` is low until the swap or
the clear, and later records belong to the next slot. After a beat with
``ingest_tlast`` has been accepted, ``ingest_tready`` stays low until the
swap or clear of the strobe that takes that beat.

``ingest_tready`` is also low while the initialization after reset runs,
and while a retransmission request waits for the retransmission service
of section 2.7 of the specification to end.

3 Grant stream
==============

The grant port is an AXI4-Stream master with 64-bit beats. Each decision
sends its retransmission grants in queue order, then the grants of each
pass in rank order, then one end-of-slot beat with ``grant_tlast``.
``grant_tvalid`` stays high until the beat is accepted, except where a
reset of ``core_clk`` withdraws it.

.. list-table:: Grant beat (kind 0, new data; kind 1, retransmission)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - kind: 0 new data, 1 retransmission
   * - 61:57
     - subband
   * - 56:49
     - UE index
   * - 48:45
     - CQI (0 for a retransmission)
   * - 44:41
     - HARQ process (0 for new data)
   * - 40:38
     - pass, 1 to 4 (0 for a retransmission)
   * - 37:16
     - zero
   * - 15:0
     - bytes

The end-of-slot beat closes every decision.

.. list-table:: End-of-slot beat (kind 2)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - kind, 2
   * - 61:46
     - slot count: accepted strobes since reset, this one included, modulo
       65,536
   * - 45:41
     - grants in this decision, retransmission grants included, 0 to 18
   * - 40:38
     - metric passes run, 1 to 4
   * - 37:0
     - zero

4 Slot strobe
=============

``strobe_in`` passes through one register to ``strobe_out`` in every copy,
in reset too. A strobe is a rising edge of that register. The strobe
should be high for at least one and at most 64 cycles.

5 Register ring
===============

5.1 Packets
-----------

The ring is 8 bits wide with a valid, one register stage a copy in
``ring_clk``, and has no back-pressure. A packet is four bytes on four
consecutive valid cycles, and packets are separated by at least one cycle
with ``ring_in_valid`` low.

.. list-table:: Packet bytes
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7:6
     - hop count
   * - 0
     - 5:4
     - operation: 0 read, 1 write, 2 collect, 3 none
   * - 0
     - 3
     - served: set by the addressed copy when it takes the packet
   * - 0
     - 2
     - busy: set by the addressed copy when its handshake is busy
   * - 0
     - 1
     - error: on a collect, an access was aborted by a reset since the
       last collect
   * - 0
     - 0
     - data valid: on a collect, bytes 2 and 3 hold read data. With it
       clear, bytes 2 and 3 are undefined
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - data bits 15:8
   * - 3
     - 7:0
     - data bits 7:0

The sender sets bits 3:0 of byte 0 to zero. Every copy decrements the hop
count modulo 4, and the copy that receives a hop count of zero is the
addressed one. The four copies of one row are thus addressed by hop
counts 0 to 3 from the west, and each packet reaches its copy once.

The addressed copy acts as follows.

- Ring domain or core domain in reset: the packet passes unserved with
  the busy bit clear, whatever the state of the handshake.
- Read or write while the handshake is busy: the packet passes with the
  busy bit set and is not served. The pending access is not disturbed.
- Write: the copy sets served, takes address and data, and writes the
  register through the handshake.
- Read: the copy sets served, clears its holding register's valid flag,
  and reads the register through the handshake into the holding register.
- Collect: the copy sets served, puts the holding register into bytes 2
  and 3 with the data valid bit, reports and clears the error flag. A
  collect never finds the handshake busy. A write or a collect leaves the
  holding register and its valid flag as they are.
- None: the packet passes unchanged except for the hop count.

A read therefore takes two packets: the read, then a collect at least 12
``ring_clk`` cycles after the read's header. Two read or write packets to
one copy must be at least 12 ``ring_clk`` cycles apart, header to header.
A packet that comes sooner finds the handshake busy.

5.2 Registers
-------------

The registers are 16 bits wide in ``core_clk``. Unlisted addresses read
zero and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 20 8 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0xD15C
     - block identification
   * - 0x01
     - ``COMMIT``
     - RW
     - 0
     - a write of any value marks the staging table pending; bit 0 reads
       the pending mark
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - bit 0 commit pending, bit 1 decision running, bit 2 update sweep
       running, bit 3 initialization running
   * - 0x03
     - ``SLOTS``
     - RO
     - 0
     - accepted strobes, modulo 65,536
   * - 0x04
     - ``OVERRUNS``
     - RO
     - 0
     - overrun strobes, modulo 65,536
   * - 0x05
     - ``RTX_DROPS``
     - RO
     - 0
     - dropped retransmission requests, modulo 65,536
   * - 0x06
     - ``DECISION_CYCLES``
     - RO
     - 0
     - the cycle of the last decision, counted from its cycle 0
       (specification, section 2.1), in which the end-of-slot beat was
       accepted, limited to 65,535
   * - 0x07
     - ``RTX_LEVEL``
     - RO
     - 0
     - entries in the retransmission queue, 0 to 64
   * - 0x09
     - ``AVG_SHIFT``
     - RW
     - 6
     - bits 3:0 hold the averaging window shift ``k`` of the throughput
       update; bits 15:4 read zero. A write whose whole 16-bit value is 4
       to 10 sets ``k``; any other write is ignored. From release 1.1 on
   * - 0x0C
     - ``ALERT``
     - RO
     - 0
     - bit 0 is set by every overrun strobe and every dropped
       retransmission request, whether for a full queue or for a subband
       above 17 (the events that ``OVERRUNS`` and ``RTX_DROPS`` count),
       and is cleared by a ring read of ``ALERT`` and by a core reset. A
       read returns the bit as it stood before the read's capture cycle,
       the ``core_clk`` cycle in which the core side performs the access
       and captures the read data (specification, section 4.2). Writes
       are ignored and don't clear the bit, and reads of other addresses
       don't clear it. Bits 15:1 read zero. From release 1.4 on; in
       earlier releases 0x0C is unlisted
   * - 0x10 to 0x1F
     - ``RATE[0]`` to ``RATE[15]``
     - RW
     - 0
     - staging rate-table entry of CQI 0 to 15; a write cancels a pending
       commit

6 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one address
or resource.

.. list-table:: Outcomes of concurrent requests
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Report and update sweep on one shadow throughput word
     - Order free. Each is a whole read-modify-write. The final word is
       the same in either order (specification, section 2.9).
   * - Two reports for one UE in one slot
     - The later one wins for CQI, buffer and weight. The reset flag is
       ORed, and the last flagged report's initial throughput stays.
   * - Sequencer pop or requeue and ingest push on the retransmission
       queue
     - Pushes wait from the strobe until the entries present at the swap
       are done. Requeued entries stand ahead of later pushes.
   * - Two retransmissions on one subband
     - The first in queue order is granted; the second is requeued at the
       tail for the next slot.
   * - Push into a full queue
     - Dropped, counted in ``RTX_DROPS``. A requeue never finds the queue
       full.
   * - More queued retransmissions than free subbands
     - Each subband takes the first entry for it; the rest are requeued
       in order.
   * - Retransmission and new grant for one subband
     - The retransmission takes the subband; pass results for it are not
       used.
   * - Strobe during a decision, update sweep or initialization
     - Overrun: counted, forwarded east, clears the shadow reported map,
       ends the ingest hold, keeps pending throughput resets. The running
       work goes on.
   * - Strobe before ``ingest_tlast``
     - Accepted if idle. It takes the records accepted at or before its
       cycle 1, and later ones go to the next slot (section 2.1).
   * - Reports after ``ingest_tlast``
     - Held back by ``ingest_tready`` until the swap or clear of the strobe
       that takes the ``ingest_tlast`` beat (section 2.1).
   * - Rate-table staging write and commit
     - A staging write cancels a pending commit. The lanes keep their
       last loaded table until a commit meets an accepted strobe.
   * - Commit write in the cycle of a table load
     - The load takes the table as it stands and the commit stays pending
       for the next accepted strobe.
   * - ``AVG_SHIFT`` write during a decision
     - The update sweep after that decision uses the new ``k``.
   * - ``AVG_SHIFT`` write that takes effect at the edge that starts the
       update sweep
     - The sweep uses the old ``k``; the new one applies from the next
       sweep.
   * - ``AVG_SHIFT`` write during an update sweep
     - The running sweep keeps its ``k`` for every UE; the new one applies
       from the next sweep.
   * - Overrun strobe or dropped retransmission request in the capture
       cycle of a ring read of ``ALERT`` (from release 1.4 on)
     - The read returns the bit as it stood before that cycle, and the
       bit is set again at its end, so the next read of ``ALERT`` reports
       the event. No event goes unreported.
   * - Ring write to ``ALERT`` (from release 1.4 on)
     - Ignored: the bit keeps its value and no register changes.
   * - Several overrun strobes and dropped requests between two reads of
       ``ALERT`` (from release 1.4 on)
     - The next read returns 1 once, and the read after it returns 0 if
       no event came in between. ``OVERRUNS`` and ``RTX_DROPS`` still
       count each event and wrap.
   * - Ring read or write while the handshake is busy
     - Marked busy, not served; the pending access goes on.
   * - Collect before the read data is back
     - Served with the data valid bit clear.
   * - Two candidates with equal metrics
     - The lower UE index wins.
   * - Two subbands with equal winner metrics
     - The lower subband is assigned first.
   * - One UE winning several subbands
     - Each grant deducts from its remaining buffer; when it reaches zero
       the UE is drained and later subbands fall to candidate 2.

7 Reset cases
=============

The table gives what each reset does to traffic in flight.

.. list-table:: Outcomes of each reset
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``core_rst_n`` low during an ingest beat
     - ``ingest_tready`` is low from the second ``core_clk`` edge. A beat
       accepted before that is processed before the reset acts and then
       lost with the state.
   * - ``core_rst_n`` low with a grant beat pending
     - ``grant_tvalid`` falls from the second edge; the beat is withdrawn.
   * - ``core_rst_n`` low during a decision or sweep
     - Both stop. After release, the initialization clears the throughput
       banks, and the next accepted strobe starts a decision on an empty
       reported map.
   * - ``core_rst_n`` low during a ring access
     - The ring side sees the reset through its synchronizer, drops the
       request and sets the error flag. The access is not replayed.
   * - ``ring_rst_n`` low during a ring access
     - The ring node returns to idle; the core side sees the request fall
       and returns to idle. The access is not replayed.
   * - Either reset with traffic passing
     - Strobe and ring packets pass through; packets addressed to a copy
       in reset leave unserved.
   * - Access in the first cycle after a reset ends
     - Ingest: held by ``ingest_tready`` until the initialization ends.
       Ring: a packet whose header arrives before the ring node's
       synchronizer has released leaves unserved.
   * - Minimum reset length
     - 100 ns for each reset, alone or together.
