..
   ===========================================================================
   design_review.rst
   Findings of the plan reviews and their cover
   ===========================================================================

=====================================
Enfield-DLS design review
=====================================

1 First review
==============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing
case, and the plan was changed. The last column names the testbench run
(``case=NAME`` or ``test=NAME``) or the run record that covers it.

.. list-table:: First review findings
   :header-rows: 1
   :widths: 7 28 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A slot with no eligible UE and no retransmission sends no grant, so
       no last grant exists, the sweep never starts and every later strobe
       is an overrun.
     - high
     - Every decision ends with one end-of-slot beat (tlast, slot count,
       grants, passes), also with zero grants. The sweep starts after it.
     - ``case=directed`` (idle slot, first strobe after reset, all grants
       in pass 1)
   * - DR-02
     - A toggle handshake between ring and core sees a false acknowledge
       or a false request after a reset of one side, and replays a write.
     - high
     - Four-phase handshake. Each side sees the other's reset through a
       synchronizer, and a reset aborts a pending access with an error
       flag. No access is replayed.
     - ``test=ring_reset``, ``test=resets_crossing``
   * - DR-03
     - A ring read cannot put its data into the passing packet, because
       the round trip into ``core_clk`` takes about three ring cycles.
     - high
     - Split-phase read: the read packet captures into a holding register
       and a later collect packet carries the data out with a valid flag.
     - ``test=ring`` (every register over all four hop counts)
   * - DR-04
     - More than 18 queued retransmissions, or two on one subband,
       double-book a subband or lose a retransmission.
     - high
     - One retransmission per free subband. A blocked entry returns to the
       tail for the next slot. Only a push into a full queue is dropped and
       counted.
     - ``case=rtx``
   * - DR-05
     - Registered ``ingest_tready`` and ``grant_tvalid`` stay high for one
       edge after ``core_rst_n`` falls, so a beat enters logic being reset.
     - high
     - Both are gated after their port registers by the reset
       synchronizer's output. Since the second review (case 5) that output
       comes from two plain flops, and the same signal resets the logic.
     - ``test=core_reset`` with the bench's reset assertion
   * - DR-06
     - Registers behind a closed clock gate never see the synchronous
       reset, so old reports are scheduled after a reset.
     - high
     - Clock gates open while their domain's reset is asserted.
     - ``test=core_reset`` (reset during ingest, then a strobe); the
       four-state reset run
   * - DR-07
     - The metric compares the raw product, so a UE with a 24 times
       smaller metric can win, and a zero rate wins with a zero-byte
       grant.
     - high
     - Rates held normalized with their shift. One-bit normalize of the
       product, exponent with saturation. A zero rate is ineligible.
     - ``case=directed`` (ordering pairs, extreme values, ties); model
       tests
   * - DR-08
     - A copy held in reset stops the strobe and ring traffic of every
       copy east of it.
     - high
     - Strobe and ring forward registers are not held by the local reset.
       A packet addressed to a copy in reset leaves unserved.
     - ``test=ring_reset``, ``test=core_reset``
   * - DR-09
     - A rate-table reload over several ring packets meets a strobe, which
       loads a half-written table.
     - medium
     - The lanes load from the staging copy at the first accepted strobe
       after a commit. The pending mark is readable.
     - ``case=table``
   * - DR-10
     - An 11-bit byte field holds only 2,047 bytes, less than a large
       grant.
     - medium
     - The size field counts 16-byte units. The largest grant is 16,384
       bytes, 1,024 units.
     - ``case=directed`` (largest grant), ``case=rtx``; model tests
   * - DR-11
     - At 7 or 8 lanes a UE still takes 3 cycles, so extra lanes would
       only idle.
     - medium
     - ``LANES`` is 6 or 9. The size is corrected, not padded.
     - trial synthesis run record
   * - DR-12
     - The size table did not add up.
     - medium
     - Size rederived from field widths, outline fixed from synthesis at
       RTL freeze.
     - trial synthesis run record

2 Second review
===============

A second reading of the plan and the requirements gave the cases below.
Each was settled in the specification and has a test.

.. list-table:: Second review cases
   :header-rows: 1
   :widths: 7 28 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Reports for two slots merge in one shadow bank when L2 goes on
       after ``tlast``, or after an ignored strobe.
     - high
     - ``ingest_tready`` stays low from ``tlast`` until the swap or clear
       of the strobe that takes the ``tlast`` beat. An overrun strobe
       clears the shadow reported map and keeps pending throughput resets.
     - ``case=tlast``, ``case=overrun``
   * - R2-2
     - A requeued retransmission loses its place to a new push and is
       dropped, or its order depends on timing.
     - high
     - Pushes wait from the strobe until the entries present at the swap
       are done.
     - ``case=rtx``
   * - R2-3
     - Back-to-back ring writes to one copy arrive faster than the
       four-phase handshake takes them.
     - high
     - A packet that finds the handshake busy is marked busy and not
       served. The spacing is 12 ring cycles header to header.
     - ``test=ring``
   * - R2-4
     - Staging writes after a commit give the lanes a mixed table at the
       next strobe.
     - medium
     - A staging write cancels a pending commit.
     - ``case=table``
   * - R2-5
     - The asynchronous reset reaches running neighbours through the
       stream handshakes within their setup window.
     - high
     - Two plain flops after the synchronizer. Their output gates the
       handshakes and resets the logic.
     - ``test=core_reset`` with the bench's reset assertion
   * - R2-6
     - The subband order is undefined when a winner drains or metrics
       tie.
     - medium
     - Subbands are ranked once per pass by candidate 1's metric. Ties go
       to the lower subband.
     - ``case=directed``; model tests

3 Closure findings
==================

Two findings came up while the hand-off views and the row of four copies
were checked. Each was shown with a failing input, and the layout or its
views were changed.

.. list-table:: Closure findings
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - A parent reads the SS timing model and bounds ``core_rst_n`` by a
       maximum delay without clock latency, as the block does. The
       model's setup arc already takes off the 151.8 ps of internal clock
       latency to the reset synchronizer, so the parent passes a reset
       wire up to 152 ps longer than the block's bound (56 ps for
       ``ring_rst_n``).
     - high
     - The timing models carry no arc on either reset pin. The
       integration notes give each pin's budget at SS, TT and FF in the
       block's own form.
     - ``make views-check``, which fails with 12 problems on the models
       of R07 (R09)
   * - C-2
     - Four copies abut, and a chip grid on M9 at the strap pitch, set
       from the west copy, lies 1.75, 0.50 and 1.25 um off the straps of
       the other three, 0.25 um from a strap of the other net on the
       second copy.
     - medium
     - The M9 pitch is 4.05 um, which divides the die width 45 times,
       and the gap across a seam equals the spacing inside a copy.
     - ``make array-check``, which fails on the R07 layout and on a row
       with one copy moved by one site (R10)

4 Release 1.1 findings
======================

The findings below were raised against the release 1.1 change (plan,
section 11) before its patches were written. Each has its fix and the
test or run that covers it.

.. list-table:: Release 1.1 findings
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-01
     - The largest increment at ``k`` = 4 (``S`` = 279,552 bytes) seems
       to need the saturating arm, which no test reaches.
     - low
     - The sum reaches ``2^32`` only for ``S`` of at least ``2^24`` at
       any ``k``, so the arm cannot be reached in use. The specification
       states the bound and the arm is kept.
     - ``case=eco/shift`` (k = 4, 279,552 bytes); the model's saturation
       test with ``S`` of ``2^24`` and more
   * - ECO-02
     - A register at an address that a release 1.0 run reads or writes
       as unlisted changes that run's result.
     - high
     - ``AVG_SHIFT`` is at 0x09, which no release 1.0 run touches (they
       use 0x08, 0x0F, 0x20, 0x9F and 0xFF as unlisted).
     - The seven release 1.0 cases and five tests, unchanged, on the
       release 1.1 design
   * - ECO-03
     - The release 1.0 bench already has twelve runs, the most that the
       sign-off bench takes, so new tests cannot be added as runs.
     - medium
     - The release 1.1 bench plays several cases in one run
       (``+cases=``), so the seven release 1.0 cases take three runs and
       four runs are left for the new cases and tests.
     - design and bench checks of the release 1.1 configuration
   * - ECO-04
     - The release 1.0 model runs a sweep lazily inside the next strobe,
       so it would apply a write made during a sweep to that sweep.
     - high
     - The model latches ``k`` at an explicit sweep-start event, and a
       strobe with a sweep never started is an error.
     - ``case=eco/shift`` (writes after the strobe and during the
       sweep), ``test=shift_edge``, the model's window tests
   * - ECO-05
     - A register that takes bits 3:0 of any write would set ``k`` from
       0x0014 (4) or 0xFFF8 (8).
     - medium
     - A write sets ``k`` only when its whole 16-bit value is 4 to 10.
     - ``case=eco/shift`` and ``test=avg_shift`` (0x0014 and 0xFFF8
       ignored)

5 Release 1.2 findings
======================

The findings below were raised against the speed grade (plan, section
12) before its flow was written. Each has its fix and the check or run
that covers it.

.. list-table:: Release 1.2 findings
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-01
     - The integration notes gave the chip grid the 1.42% that release
       1.1's macro leaves of the 2.5% limit. At the new clock the
       macro's own drop rises to about 1.22%, so chip and macro together
       would reach about 2.64% while a macro limit of 2.5% still passes.
     - high
     - The grade's locked limit is the macro's share, 1.25%, and the chip
       grid has the other 1.25%; the notes give the split and say that
       the chip's grid analysis must be done again. The first grade
       layout measured 1.22%, worst at the retransmission-queue SRAM; an
       M5 and M6 mesh over that SRAM took it to 0.91%, with the M9 and
       M8 straps unchanged.
     - ``ir`` check of ``enfield_dls_fast`` at 1.25% (R15: 1.22% before
       the mesh, 0.91% after); four-copy row check on the grade (straps
       line up across three seams)
   * - SG-02
     - Pushing the sequencer and the register read multiplexer out of
       the middle cost 39 to 155 ps in R08, which at 904.22 ps would turn
       the ranking, rate-read and register-read paths negative.
     - medium
     - Free placement is the baseline; a sequencer grouping is a
       placement trial, kept only if all three paths improve.
     - Placement trial in R15: grouped, the ranking and the rate read
       improved and the register read lost 41.5 ps, so no grouping is
       kept
   * - SG-03
     - The lane stages ``s5`` to ``s6`` and ``s6`` to ``s7`` have equal
       slack and stage 7 is a single-cycle loop, so skew cannot help the
       lane; skewing most registers moves the mean clock arrival that
       every port budget counts from.
     - medium
     - The lane closes by Vt and sizing; skew only per failing
       endpoint, with the mean arrival and the port registers' window
       read again after each change; ``grant_tready`` by Vt and buffering
       first.
     - Port budget and ``clocks`` checks of ``enfield_dls_fast``; R15
       gives the SLVT share at placement (5.2%) and the path classes at
       placement, global route and the final database. No skew was
       needed.
   * - SG-04
     - An RTL patch for speed would either fail the equivalence against
       release 1.1's RTL or leave release 1.2 unproved against it.
     - medium
     - The grade is closed by implementation alone, and its equivalence
       reference is release 1.1's RTL.
     - ``equiv`` and ``rtl`` checks of ``enfield_dls_fast`` against the
       patched sources; the twelve release 1.1 bench runs; ``lock``
   * - SG-05
     - The period and the flow settings sit in files that releases 1.0
       and 1.1 build from; changing them in place would time release 1.0
       at 904.22 ps, break both committed SDC views and rename the cells
       that release 1.1's frozen list names.
     - medium
     - The grade has its own constraints file (a period variable that
       release 1.0's file leaves at 1017.25 ps), flow settings that are
       off unless the grade sets them, and its own build folder.
     - Release 1.0 and 1.1 rebuilt byte for byte (R15); ``rebuilt`` of
       both and release 1.1's ``frozen`` in the same ``make signoff``
       (R16)

6 Release 1.3 findings
======================

The findings below were raised against the compact derivative (plan,
section 13) before its flow was written. Each has its fix and the check
or run that covers it.

.. list-table:: Release 1.3 findings
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CD-01
     - Spare flops with their clock pins tied and off the chains are
       unclocked registers: the scan stitch after the first global
       placement stops on a scan flop clocked by neither ``core_clk`` nor
       ``ring_clk``, timing setup lists their clock pins as unclocked and
       their D, SI and SE pins as unconstrained endpoints (the
       placed-design check, ``--early`` and the sign-off constraint check
       fail), and the scan checks that demand every scan flop on a chain
       count them off the chains.
     - high
     - The spare flops (``flow/spare_cells.tcl``) have their D pins on
       their group's tie cell, their clock pins on the ``core_clk`` net
       before the tree is built and SE on ``scan_en``; they are created
       after the first global placement and before the stitch, which
       puts them on the chains. They are placed FIRM but not marked
       do-not-touch. The spare gates keep tied inputs and open outputs
       and are FIRM and do-not-touch.
     - Placed-design check, floorplan check and ``--early`` of the level
       in CI; the sign-off ``structure``, ``constrained`` and ``clocks``
       checks; ``scripts/spare_cells.py check`` (every spare flop on
       ``core_clk``, ``scan_en`` and a chain); scan shift on the routed
       netlist with every register on a chain and the chains within one
       flop (R17)
   * - CD-02
     - Placement of releases 1.0 to 1.2 targets a density of 0.55. In the
       compact core about 6,800 um2 of cells go into about 11,080 um2 of
       free rows, a uniform density of 0.61, so the global placer stops
       before congestion can be judged.
     - low
     - The level has its own starting density, 0.70 (``PLACE_DENSITY``),
       which is unset, and so 0.55, for the other releases.
     - Flow through placement of the level in CI; releases 1.0, 1.1 and
       1.2 rebuilt with byte-identical routed DEFs and netlists (R17)
   * - CD-03
     - A 3:2 outline whose width is a whole number of 4.05 um strap
       pitches cannot meet 70% starting utilization within the floorplan
       check's one point: at about 6,800 + 5,003 um2 the candidates give
       68.8% (162.00 x 108.00 um) and 72.4% (157.95 x 105.30 um).
     - low
     - The outline script's strap rule (``flow/outline.py --utilization
       0.70 --width-pitch 4.05``) takes the smallest such outline at no
       more than 70%, 162.00 x 108.00 um, from the level's synthesized
       netlist (68.57%); the file is committed as
       ``compact/outline.tcl`` and the floorplan check holds the level to
       the utilization written there.
     - Floorplan check of the level in CI (68.57% against 68.57 +- 1);
       the ``die_area_um2`` goal in sign-off (17,496 um2 against at most
       17,714.7)

7 Release 1.4 findings
======================

The findings below were raised against the metal-only change (plan,
section 14) before it was issued, from the change's plan, the sign-off
command's help and the released release 1.3. Each has its fix and the
check or run that covers it.

.. list-table:: Release 1.4 findings
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MO-01
     - ``OVERRUNS`` and ``RTX_DROPS`` made to saturate at 65,535 and
       clear only on a core reset go blind: software that reads them by
       differences gets min(C + N, 65,535) - C, so once a lifetime count
       reaches 65,535 every later burst reads zero, and the only clear
       also stops the decision and clears the throughput banks.
     - high
     - The counters stay as they are and still wrap. The change is the
       read-only ``ALERT`` register at 0x0C, set by each overrun or
       dropped request and cleared by its read; an event in the read's
       capture cycle leaves it set. No run of releases 1.0 and 1.1 reads
       or writes 0x0C, and ``STATUS`` keeps bits 15:1 at zero.
     - The release 1.4 bench: set by each event kind, cleared by a read
       and by a core reset, kept by a write and by reads of other
       addresses, an event in the capture cycle reported by the next
       read, several events read once, and ``ALERT`` read at the end of
       every case; release 1.1's twelve runs unchanged (R19)
   * - MO-02
     - A second RTL patch put in ``eco/`` is applied by release 1.1's
       make include (``$(wildcard eco/*.patch)``) to ``build/eco/src``,
       which is release 1.1's ECO source and release 1.3's RTL: release
       1.3 would be synthesized again with the change, its rebuilt views
       would fail, release 1.4's frozen start would be a layout never
       released, and release 1.1's patch and views would change.
     - high
     - Release 1.4's patches, cases and design description live in
       ``compact_eco/`` and ``tests/cases/compact_eco/``, and are applied
       to a copy of release 1.1's patched sources in
       ``build/compact_eco/src``.
     - ``[[rebuilt]]`` and SIGNOFF PASS of releases 1.0 to 1.3 in the
       same ``make signoff``; release 1.1's frozen check; release 1.3's
       routed DEF compared byte for byte with R17's (R20)
   * - MO-03
     - Rerouting a changed net destroys its shapes on held layers: the
       overrun event with the reset folded in (``_7282_``) has M6 wire
       and V5 vias, and the reset buffer net ``net2807`` runs on M6 and
       M7, so destroying them and routing them on M1 to M5 fails the
       frozen check on V5 and M6.
     - high
     - Each changed net is edited in place: the stage cuts only the
       stubs at the pins that leave a net, routes the patch's nets with
       every other net held as special wiring and the tapped nets' own
       wiring kept, and adds only the new shapes, none on V5 and above.
       The candidate nets' layers were read from release 1.3's DEF, and
       the decode taps that run on M6 were replaced by equal nets below.
     - ``frozen`` with layers V5 to M9 against release 1.3's routed
       database; ``make compact-eco-shapes``, the shapes changed per
       layer (R19)
   * - MO-04
     - Synthesis merged the events into the counters' logic: no
       overrun-event net without the reset exists, the drop event exists
       only as the push decode, and a patch derived from the RTL names
       nets that the netlist doesn't have. Only two spare groups lie
       within 15 um of ``u_regs``, with four NAND-type and four NOR-type
       gates between them.
     - medium
     - The patch is read off release 1.3's netlist (``compact_eco/patch.toml``,
       each tap checked against its driver), the gates are counted
       against the seven groups within 30 um, and the paths through the
       x1 spare gates are timed at SS before the wiring and again after.
     - ``equiv`` against the resynthesized release 1.4 netlist and
       ``rtl`` against its RTL; setup at SS and hold at SS and FF of the
       level; the stage's plan and estimate reports (R19)
   * - MO-05
     - The project's spare-cell check fails any spare gate with an input
       off its tie net or an output that drives a net, which every spare
       gate that the change takes is.
     - medium
     - ``scripts/spare_cells.py check --taken`` reads the stage's list of
       taken cells: a taken cell drives its net and keeps its unused
       inputs on its own group's tie cell, the rest keep release 1.3's
       rules, and the cells left per group are reported. It failed on a
       taken cell with a floating input.
     - The spare-cell check in release 1.4's project checks (R19)

The new cases could not be added as runs beyond release 1.1's twelve;
this repeats ECO-03, and the change groups them into runs 9 and 10.

8 Release 1.5 findings
======================

The findings below were raised against the power recovery (plan,
section 15) before it was built, from the plan, the sign-off command's
help, the released project with its flow scripts and logs, a sign-off
power report with its workload activity, and the kit's SRAM Liberty
files. Each has its fix and the check or run that covers it.

.. list-table:: Release 1.5 findings
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-01
     - The clock-tree step takes each SRAM clock pin off the tree and
       later hangs the SRAM on a buffer fed from a leaf that reaches the
       SRAM's recorded clock net through buffers alone. With a gate in
       the wrapper that net is the gate's output, which no leaf reaches,
       so the step stops. Looking up ``core_clk`` instead reconnects the
       SRAM pin past its gate, so the SRAMs are clocked in every cycle
       and ``equiv`` and ``rtl`` fail on the macros' clock inputs.
       Hanging the gate behind a leaf adds a stage (about 36 ps at SS) to
       the SRAM pins, already the latest sinks, and breaks the 80 ps
       skew.
     - high
     - Under ``SRAM_CLOCK_GATES``, off for releases 1.0 to 1.4, the step
       takes the gate's clock pin off the tree and puts the gate where
       the SRAM's buffer stood, beside the pin, fed from the parent net
       of the nearest ungated leaf and sized after it. It stops unless
       the gate reaches ``core_clk`` through buffers alone and the SRAM
       pin is on the gate's output.
     - The step's own checks; the clock-tree check over all 10,364 sinks
       (247.0 ps insertion, 42.9 ps skew at SS); clock slew at TT
       (28.6 ps); the SRAM paths check; ``equiv`` and ``rtl``; each SRAM's
       clock-pin activity equal to its chip-enable duty in the sign-off
       power run (R21)
   * - LP-02
     - Gating by group size alone puts a gate on the 64-flop grant output
       register, whose load is ``!port_valid || grant_tready``. Its
       enable comes from the ``grant_tready`` pin, with little slack at
       SS, while the gate's clock leads its flops by about a stage and
       its enable setup is 45 to 96 ps against about 33 ps for a flop, so
       the path fails by up to about 100 ps. The workload holds
       ``grant_tready`` high, so the gate would save nothing.
     - medium
     - A group is gated only where its enable is off for most of the slot
       (at most about 70% on the workload) and its enable path has about
       150 ps of slack at SS; no enable comes from an input port; the
       grant output register keeps its D-side enable.
     - The list of gated groups with their duty and enable slack (plan,
       section 15.2: at most 29.4% on, at least +169.3 ps); setup at SS
       of the level with the clock-gating checks (+71.4 ps); the power
       figure (R21)
   * - LP-03
     - The plan's power split was read from release 1.0's report (36.11
       mW, 10,276 flops) and labelled as release 1.4's 36.3 mW. It left
       out release 1.3's 90 spare flops on the ungated tree, gave the
       SRAM gates alone 19.7 mW where the figures give 19.9 mW, and
       counted the workload's cycles from a run of another length.
     - low
     - The split, the figure with the SRAM gates alone and the cycle
       count are restated from release 1.4's own sign-off power report
       by ``scripts/power_split.py``, whose parts add up to the report's
       total, with the spare flops among the flops clocked in every
       cycle.
     - The plan's section 15.1, checked against release 1.5's first power
       run, which split the same way (R21)

9 Release 1.6 findings
======================

The findings below were raised against the 1105.92 MHz grade of the
low-power macro (plan, section 16) before it was built, from the plan
with its sections 12, 13 and 15, the level's limits, the sign-off
command's help, and the released project with its flow scripts and run
records. Each has its fix and the check or run that covers it.

.. list-table:: Release 1.6 findings
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LF-01
     - The SRAM gates' enables were to be read at the first placement,
       with the gate free to move toward its enable's driver. The
       clock-tree step later moves each SRAM gate beside its SRAM's
       clock pin, resizes it and feeds it from a leaf's parent net, a
       stage ahead of the flops that launch the chip enable, so the
       placement figure is optimistic by about 36 ps and the gate can't
       move.
     - medium
     - The SRAM gates' enables are a path class of their own
       (``flow/path_classes.tcl``), read after the clock tree with
       propagated clocks and mended in the chip-enable cone alone.
     - The class at placement (+168.3 ps, ideal clocks), at the clock
       tree (+94.6 ps, its least at any stage), at global route
       (+123.0 ps) and with sign-off's extraction (+160.6 ps); setup at
       SS with the clock-gating checks in sign-off (+43.6 ps) (R23)
   * - LF-02
     - Release 1.3's class figures less the 113.03 ps cut in period give
       six failing classes, not only the lane stages: lane stage 5 to 6
       -53.9 ps, 6 to 7 -43.4, candidate-list loop -21.1, ranking -12.8,
       average adder -11.6, register read -0.3 ps. All repair must fit in
       about 274 um2 under the 74% cap.
     - medium
     - The class table is read on release 1.5's netlist at the first
       placement at 904.22 ps and at every later stage, each class with
       its lever, and the SLVT share and the area are checked against
       all classes together.
     - The class table in the run record: only lane stage 5 to 6 fails
       before the placement's timing repair (-32.7 ps, 9 endpoints), and
       no class after it; SLVT 3.5% of the 28% cap (5.0% at placement);
       utilization 72.1% of the 74% cap (R23)
   * - LF-03
     - Useful skew on a port register can leave the window of 5% of the
       period (45.2 ps) around the mean arrival, since the skew over all
       sinks is already 42.9 ps in release 1.5.
     - low
     - Skew only per failing endpoint, with the mean and the port
       registers' window read again after each change. No skew was
       needed.
     - Sign-off's clocks check, port registers within 11.4 ps of their
       mean arrival at SS and 11.5 ps at FF; port budgets at SS (R23)
   * - LF-04
     - The level's die-area goal had only a maximum, so a larger or
       smaller outline would pass, though the drop-in depends on release
       1.5's outline.
     - low
     - The goal is pinned to 17,495.9 to 17,496.1 um2 in the locked
       limits.
     - The goal in sign-off (17,496 um2); the drop-in check of outline,
       pins and pin order against ``views_1.5/``, seen to fail on a pin
       moved by one track (R23)
   * - LF-05
     - The four-state reset simulation ran ``core_clk`` at a fixed
       1017.25 ps, and the timing-model check needs a reset-budget table
       for the level.
     - low
     - The reset simulation takes the level's period (``+core_period_ns``)
       and fails unless it prints that period; the integration notes
       have release 1.6's reset budgets.
     - The 12 reset runs at 904.22 ps, whose check failed on a period
       that it did not print; the timing-model check, which failed first
       for want of the table (R23)

One more finding came from the level's first sign-off run, not from the
review. The locked bench's ``ALERT`` capture-cycle case (``meet``) times
each read from a ring header chosen by a phase window that was set at
1017.25 ps. At 904.22 ps the chosen headers fall on both sides of a
``core_clk`` edge, so the capture cycle lies 81 or 82 core edges after
the header, and the bench's search misses it by one edge. The case fails
on the RTL and both netlists at this period, passes at 1017.25 ps on the
same RTL, and passes at 900 and 910 ps. The bench is locked, so the run
stays failing and open in the pending list (plan, section 16.5; run
R23). The finding is closed by release 1.6's
bench correction, whose findings follow (section 10; run R25).

10 Release 1.6 bench correction findings
========================================

The findings below were raised against the correction of the bench's
timed reads for release 1.6 (plan, section 16.6) before it was written,
from the plan's sections 14 and 16, the testbench with release 1.1's and
1.4's bench patches, the ``meet`` and ``alert`` case files, the ring node
and register RTL, the pending rows and run record of release 1.6, and the
sign-off command's help. Each has its fix and the check or run that
covers it. The correction is ``low_power_fast/tb.patch``, applied to a
copy of release 1.5's bench for release 1.6 alone.

.. list-table:: Release 1.6 bench correction findings
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BC-01
     - With the counting origin at the request edge itself, offset 0
       already has the event sampled on the second core edge after it,
       while the request is taken on E1 and the capture cycle runs from
       E3 to E4: the capture offset is 1, the search's ``low`` stays 0
       and every run fails. Counting core edges from the header fails at
       904 ps too, where about one ring falling edge in 113 lands on a
       core rising edge and the count depends on process order.
     - high
     - The origin is the core edge ``TIMED_ORIGIN`` = 32 edges before
       E1, with E1 taken from the request edge's time (header plus
       70 ns) and the simulated ``core_clk`` period. The patch gives the
       range 2 to 63: at 1 or 0 the search ends with ``low`` = 0, and
       above 63 the origin can lie before the header at 1100 ps.
     - The meet case at every point of the sweep, 850 to 1100 ps, with
       offset 32 in every search; release 1.6's bench, gatesim,
       coverage and mutants in sign-off (R25)
   * - BC-02
     - A self-check that each timed read's request edge lies the same
       number of core edges after the origin holds by construction,
       since the bench derives both from the header's time, so it can't
       fail.
     - medium
     - The bench checks what the ports show: every capture search of a
       case must return the case's first offset, and that offset must
       be ``TIMED_ORIGIN``, which the ring-to-core handshake of the
       specification (section 4.2, now with the latency from E1) gives.
       Each fails with its own message. It adds no events.
     - Seen to fail on a bench copy with the old origin at 904.22 ps
       ("capture offset 78, where the ring-to-core handshake gives 32")
       and on both capture-cycle faulty copies of ``dls_regs`` at every
       sweep point (R25)
   * - BC-03
     - At 1000 ps the ring period is 20 core periods and every request
       edge lies 0.8 into a core cycle, outside the window of 0.2 to
       0.65, so the wait for a header never ends and the run stops on
       the watchdog. Near such a lock every header of a run has nearly
       the same phase.
     - medium
     - The window is 0.1 to 0.9 of a cycle, and the wait fails with its
       own message after 400 ring cycles. The sweep prints the spread of
       the admitted request phases at each point and marks a point whose
       ring period is a whole number of core periods.
     - The sweep: 1000 ps passes with every phase at 0.800 and is
       marked; at 200 ps, where every request edge falls on a core edge,
       the wait fails with its message (R25)
   * - BC-04
     - Six of release 1.4's eight faulty copies of ``dls_regs`` are
       caught by untimed reads. The lost-event copy fails at a meet word
       with "register 0c reads 0000, expected 0001", the message that
       the locked bench gives on correct RTL at 904.22 ps, so a plain
       failure at that period proves nothing.
     - medium
     - The eight copies are committed as patches
       (``tests/cases/alert_faults/``). Each runs on the meet run and on
       the alert run, and the corrected bench must fail it at the case
       word and with the kind of message that the locked bench gives at
       1017.25 ps, at 1017.25, 904.22, 850 and 1100 ps; the two
       capture-cycle copies run at every sweep point.
     - The faulty-copy table of ``make low-power-fast-bench-sweep`` (R25)

11 Release 1.7 findings
=======================

The findings below were raised against the column macro (plan, section
17) before it was built, from the plan with its sections 5, 6, 8, 13 and
15, the level's limits, the sign-off command's help, the SRAM macros'
LEF, and the released project with its flow scripts, integration notes
and run records. Each has its fix and the check or run that covers it.

.. list-table:: Release 1.7 findings
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-01
     - The row's chip joins its grid to the M9 straps at their north and
       south ends. In a column the strap ends of the two middle copies
       face other copies, and a column fed at its ends alone would drop
       about 41% of 0.7 V along 648 um of 0.4 um straps. Sign-off's
       default feed holds every M9 pin at the supply and would not show
       the drop along the straps.
     - high
     - The chip's Pad straps cross the column at 40.5 um, four of each
       net a copy, and join each M9 strap of their net through V9. The M9
       straps run to the die's north and south edges, each a pin along
       its whole length, and the LEF leaves Pad free. The level's ``ir``
       check is fed at the 212 crossings (``[power] sources``), and the
       integration notes give the Pad straps as the supply interface.
     - The level's ``ir`` check: 0.46% on ``VDD`` and 0.43% on ``VSS``
       at the crossings, 0.30% and 0.39% with the default feed; ``make
       column-feeds`` against the routed DEF, seen to fail on a missing
       point; the column four-copy check, 53 of 53 M9 straps meeting at
       each of the 3 seams (R27)
   * - CR-02
     - At the 0.48 um pitch the west pins need about 65 um and the east
       pins about 41 um. With the CQI pair against the north edge and the
       south row across the core's width, about 29 um would be left
       between them, ``core_clk`` would land beside the CQI pair, and
       pins beside a macro send their bus over it.
     - high
     - The CQI pair stands at the north edge's east side, the south row
       is kept 12.2 um off the west edge and 9.5 um off the east edge,
       the ring and strobe band lies in the row's western gap and at the
       same x on the north edge, the west edge is free for ingest, clocks
       and resets, and the grant and test pins take the east edge below
       the CQI pair.
     - The column floorplan check: bands of 64.32, 40.32, 4.32 and 4.32
       um at 12.77, 4.99, 46.07 and 3.72 um from the nearest halo, the
       ring and strobe band clear of every halo's x range; global route
       of the first placement with no edge short of tracks, its tightest
       area at (33.1, 62.7) um, away from the pin edges (R27)
   * - CR-03
     - The locked limits bounded only the die area, which release 1.5's
       landscape outline meets. The project's floorplan, pin-offset and
       four-copy checks are written for the row, so a correct column
       fails them and a misplaced north or south pin passes.
     - medium
     - Goals ``die_width_um`` and ``die_height_um`` in the locked limits.
       Column forms of the three checks under the level's options
       (``--column``, ``ARRAY_COLUMN=1``); releases 1.0 to 1.6 keep the
       row forms, whose output on every earlier level is unchanged.
     - ``signoff validate`` on the level's configuration; the goals in
       sign-off (108 and 162 um); ``make column-checks-fail``: the
       floorplan check fails on a ring pin over ``u_cqi_mem0``, the
       pin-offset check and the pin landing on a south pin 0.48 um off,
       the four-copy check on a copy one site east and one row north
       (R27)
   * - CR-04
     - Placed beside the buffer-status pair in the south, the sequencer's
       ranking, the lane's rate read and the register read multiplexer
       would lose what R08 measured, and the register read would fall to
       about -42 ps. By the data flow only ingest writes the shadow bank,
       the sequencer reads the active bank on a UE's first grant, and no
       SRAM is written during assignment.
     - medium
     - The data flow is stated from the plan's section 6, and the cells
       are placed freely, with the three classes expected among the lane
       tiles.
     - The class table at placement, global route and sign-off
       extraction against release 1.5's: ranking +71.6, +54.9 and +67.8
       ps, rate read +283.1, +285.3 and +281.6 ps, register read +122.3,
       +119.2 and +135.2 ps, each register group within the lane tiles
       (R27)
