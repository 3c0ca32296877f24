# ----------------------------------------------------------------------------
# tb.patch
# Release 1.1 testbench: grouped cases, core reset op, AVG_SHIFT
# ----------------------------------------------------------------------------
--- a/tb/enfield_dls_tb.sv
+++ b/tb/enfield_dls_tb.sv
@@ -37,9 +37,11 @@
   localparam logic [7:0] REG_RTX_DROPS       = 8'h05;
   localparam logic [7:0] REG_DECISION_CYCLES = 8'h06;
   localparam logic [7:0] REG_RTX_LEVEL       = 8'h07;
+  localparam logic [7:0] REG_AVG_SHIFT       = 8'h09;
   localparam logic [7:0] REG_RATE            = 8'h10;
 
-  localparam logic [15:0] ID_VALUE = 16'hD15C;
+  localparam logic [15:0] ID_VALUE    = 16'hD15C;
+  localparam logic [15:0] SHIFT_RESET = 16'd6;
 
   localparam logic [15:0] ST_COMMIT   = 16'h0001;
   localparam logic [15:0] ST_DECISION = 16'h0002;
@@ -56,6 +58,7 @@
   localparam logic [7:0] CMD_RING_READ      = 8'h07;
   localparam logic [7:0] CMD_OVERRUN_STROBE = 8'h08;
   localparam logic [7:0] CMD_TREADY         = 8'h09;
+  localparam logic [7:0] CMD_CORE_RESET     = 8'h0A;
 
   localparam int STROBE_FREE     = 0;
   localparam int STROBE_ACCEPTED = 1;
@@ -251,11 +254,17 @@
   logic [64:0] expected_beats [$];
   longint      decision_starts [$];
 
+  // A beat may have an alternate, and the monitor notes which of the two
+  // came (1 for the alternate).
+  logic [64:0] alternate_beats [$];
+  bit          beat_choices [$];
+
   always @(posedge core_rst_n) begin
     core_release_edges = 0;
     core_releases++;
     if (core_episode) begin
       expected_beats.delete();
+      alternate_beats.delete();
       decision_starts.delete();
     end
   end
@@ -337,10 +346,13 @@
         fail($sformatf("grant beat with unknown bits %h", beat));
       if (expected_beats.size() == 0)
         fail($sformatf("unexpected grant beat %s", beat_text(beat)));
-      if (beat !== expected_beats[0])
+      if (beat !== expected_beats[0] && beat !== alternate_beats[0])
         fail($sformatf("grant beat %0d mismatch: got %s, expected %s", beats_accepted, beat_text(beat),
                        beat_text(expected_beats[0])));
+      if (alternate_beats[0] !== expected_beats[0])
+        beat_choices.push_back(beat === alternate_beats[0]);
       void'(expected_beats.pop_front());
+      void'(alternate_beats.pop_front());
       if (beat[64]) begin
         if (decision_starts.size() == 0)
           fail("end-of-slot beat without an accepted strobe");
@@ -627,6 +639,12 @@
 
   task automatic expect_beat(input logic [64:0] beat);
     expected_beats.push_back(beat);
+    alternate_beats.push_back(beat);
+  endtask
+
+  task automatic expect_either(input logic [64:0] beat, input logic [64:0] alternate);
+    expected_beats.push_back(beat);
+    alternate_beats.push_back(alternate);
   endtask
 
   task automatic wait_grants();
@@ -744,6 +762,8 @@
   bit  armed_running     = 1'b0;
   real armed_delay       = 0.0;
 
+  realtime header_time = 0.0;
+
   task automatic ring_spacing();
     while (ring_cycle < last_access_cycle + SPACING)
       ring_idle(1);
@@ -793,6 +813,7 @@
     bytes[2] = data[15:8];
     bytes[3] = data[7:0];
     @(negedge ring_clk);
+    header_time = $realtime;
     if (hop == 2'd0 && (op == OP_READ || op == OP_WRITE))
       last_access_cycle = ring_cycle;
     if (armed_core_reset || armed_ring_reset) begin
@@ -1024,6 +1045,9 @@
     int           length;
     int           case_strobes;
     int           case_overruns;
+    int           first_record;
+    int           first_beat;
+    int           first_decision;
 
     path = {"tests/cases/", name, ".hex"};
     file = $fopen(path, "r");
@@ -1036,9 +1060,16 @@
     if (script[0] === {160{1'b1}} || $isunknown(script[0]))
       fail({"case file unreadable: ", path});
 
+    // A case before it in the run may have left back-pressure on
+    tready_mode        = 0;
+    tready_probability = 256;
+    tready_level       = 1'b1;
     power_up();
-    case_strobes  = 0;
-    case_overruns = 0;
+    case_strobes   = 0;
+    case_overruns  = 0;
+    first_record   = records_accepted;
+    first_beat     = beats_accepted;
+    first_decision = decisions;
 
     for (int index = 0; index < 16384; index++) begin
       op   = script[index][159:152];
@@ -1058,7 +1089,7 @@
           reg_expect(REG_SLOTS, 16'(case_strobes));
           reg_expect(REG_OVERRUNS, 16'(case_overruns));
           $display("case %s: %0d words, %0d records, %0d beats, %0d decisions", name, index + 1,
-                   records_accepted, beats_accepted, decisions);
+                   records_accepted - first_record, beats_accepted - first_beat, decisions - first_decision);
           return;
         end
         CMD_INGEST: begin
@@ -1101,6 +1132,16 @@
           tready_level       = 1'b1;
           tready_mode        = arg == 24'd0 ? 0 : 1;
         end
+        // The ring spacing is kept first, so that the reset aborts no
+        // access and the next collect reports no error.
+        CMD_CORE_RESET: begin
+          wait_grants();
+          ring_spacing();
+          core_reset();
+          wait_init();
+          case_strobes  = 0;
+          case_overruns = 0;
+        end
         default: begin
           fail($sformatf("case word %0d has unknown op %h", index, op));
         end
@@ -1131,6 +1172,7 @@
     reg_expect(REG_RTX_DROPS, 16'h0000);
     reg_expect(REG_DECISION_CYCLES, 16'h0000);
     reg_expect(REG_RTX_LEVEL, 16'h0000);
+    reg_expect(REG_AVG_SHIFT, SHIFT_RESET);
     for (int i = 0; i < 16; i++)
       reg_expect(REG_RATE + 8'(i), 16'h0000);
 
@@ -1536,25 +1578,26 @@
     logic [15:0] data;
     logic [15:0] first;
     logic [7:0]  address;
-    logic [7:0]  status_registers [0:7];
-    logic [15:0] status_values    [0:7];
+    logic [7:0]  status_registers [0:8];
+    logic [15:0] status_values    [0:8];
 
     power_up();
 
     // Every register at every hop count
     status_registers = '{REG_ID, REG_COMMIT, REG_STATUS, REG_SLOTS, REG_OVERRUNS, REG_RTX_DROPS,
-                         REG_DECISION_CYCLES, REG_RTX_LEVEL};
-    status_values    = '{ID_VALUE, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0};
+                         REG_DECISION_CYCLES, REG_RTX_LEVEL, REG_AVG_SHIFT};
+    status_values    = '{ID_VALUE, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, SHIFT_RESET};
     for (int i = 0; i < 16; i++)
       reg_write(REG_RATE + 8'(i), rate_pattern(i));
-    for (int i = 0; i < 24; i++) begin
-      address = i < 8 ? status_registers[i] : REG_RATE + 8'(i - 8);
-      first   = i < 8 ? status_values[i] : rate_pattern(i - 8);
+    for (int i = 0; i < 25; i++) begin
+      address = i < 9 ? status_registers[i] : REG_RATE + 8'(i - 9);
+      first   = i < 9 ? status_values[i] : rate_pattern(i - 9);
       reg_expect(address, first);
       for (int hop = 1; hop < 4; hop++) begin
         ring_access(2'(hop), OP_READ, address, 16'h0000, 4'b0000, 4'b1111, "read at a hop");
         ring_access(2'(hop), OP_COLLECT, 8'h00, 16'hC0DE, 4'b0000, 4'b1111, "collect at a hop");
-        ring_access(2'(hop), OP_WRITE, address, 16'hDEAD, 4'b0000, 4'b1111, "write at a hop");
+        ring_access(2'(hop), OP_WRITE, address, address == REG_AVG_SHIFT ? 16'h000A : 16'hDEAD, 4'b0000,
+                    4'b1111, "write at a hop");
       end
       collect(flags, data);
       if (flags !== (SERVED | VALID) || data !== first)
@@ -1562,16 +1605,18 @@
     end
     for (int i = 0; i < 16; i++)
       reg_expect(REG_RATE + 8'(i), rate_pattern(i));
+    reg_expect(REG_AVG_SHIFT, SHIFT_RESET);
 
-    // Unlisted addresses and read-only registers
-    for (int i = 0; i < 8; i++)
+    // Unlisted addresses and read-only registers. AVG_SHIFT ignores 0xFFFF
+    // as outside its range.
+    for (int i = 0; i < 9; i++)
       if (status_registers[i] != REG_COMMIT)
         reg_write(status_registers[i], 16'hFFFF);
     reg_write(8'h08, 16'h1234);
     reg_write(8'h0F, 16'h1234);
     reg_write(8'h20, 16'h1234);
     reg_write(8'hFF, 16'h1234);
-    for (int i = 0; i < 8; i++)
+    for (int i = 0; i < 9; i++)
       reg_expect(status_registers[i], status_values[i]);
     reg_expect(8'h08, 16'h0000);
     reg_expect(8'h0F, 16'h0000);
@@ -1915,26 +1960,312 @@
   endtask
 
   // ==========================================================================
+  // Test: averaging window shift register
+  // ==========================================================================
+
+  task automatic test_avg_shift();
+    logic [3:0]  flags;
+    logic [15:0] data;
+    logic [15:0] ignored [0:5];
+    logic [15:0] shift;
+    logic [7:0]  neighbours [0:6];
+
+    power_up();
+    reg_expect(REG_AVG_SHIFT, SHIFT_RESET);
+
+    // Every value from 4 to 10 is taken
+    for (int value = 4; value <= 10; value++) begin
+      reg_write(REG_AVG_SHIFT, 16'(value));
+      reg_expect(REG_AVG_SHIFT, 16'(value));
+    end
+
+    // Values outside 4 to 10 are ignored, with a valid write between them.
+    // The low bits of 0x0014 and 0xFFF8 would be valid, so k differs from
+    // them when they are written.
+    ignored = '{16'h0000, 16'h0003, 16'h000B, 16'h000F, 16'h0014, 16'hFFF8};
+    shift   = 16'd10;
+    for (int i = 0; i < 6; i++) begin
+      reg_write(REG_AVG_SHIFT, ignored[i]);
+      reg_expect(REG_AVG_SHIFT, shift);
+      shift = 16'(i % 2 == 0 ? 5 + i : 9 - i);
+      reg_write(REG_AVG_SHIFT, shift);
+      reg_expect(REG_AVG_SHIFT, shift);
+    end
+
+    // One upper bit set over a value in range
+    reg_write(REG_AVG_SHIFT, 16'd7);
+    for (int bit_index = 4; bit_index < 16; bit_index++) begin
+      reg_write(REG_AVG_SHIFT, 16'(1 << bit_index) | 16'(4 + bit_index % 3));
+      reg_expect(REG_AVG_SHIFT, 16'd7);
+    end
+
+    // Other copies' packets pass this one
+    for (int hop = 1; hop < 4; hop++) begin
+      ring_access(2'(hop), OP_WRITE, REG_AVG_SHIFT, 16'(4 + hop), 4'b0000, 4'b1111, "write at a hop");
+      ring_access(2'(hop), OP_READ, REG_AVG_SHIFT, 16'h0000, 4'b0000, 4'b1111, "read at a hop");
+      ring_access(2'(hop), OP_COLLECT, 8'h00, 16'hC0DE, 4'b0000, 4'b1111, "collect at a hop");
+      reg_expect(REG_AVG_SHIFT, 16'd7);
+    end
+
+    // Nearby and aliased addresses stay apart from k
+    neighbours = '{8'h08, 8'h0A, 8'h0B, 8'h0D, 8'h29, 8'h49, 8'h89};
+    foreach (neighbours[i])
+      reg_write(neighbours[i], 16'h0004);
+    reg_write(REG_RATE + 8'd9, 16'h0005);
+    reg_expect(REG_AVG_SHIFT, 16'd7);
+    foreach (neighbours[i])
+      reg_expect(neighbours[i], 16'h0000);
+    reg_write(REG_AVG_SHIFT, 16'd9);
+    reg_expect(REG_RATE + 8'd9, 16'h0005);
+
+    // A write of k is no staging write, so a pending commit stays
+    reg_write(REG_COMMIT, 16'h0001);
+    reg_write(REG_AVG_SHIFT, 16'd4);
+    reg_expect(REG_COMMIT, 16'h0001);
+    reg_expect(REG_STATUS, ST_COMMIT);
+    reg_expect(REG_AVG_SHIFT, 16'd4);
+
+    // k holds through a decision and its sweep
+    commit_rate(7, 1024);
+    reg_write(REG_AVG_SHIFT, 16'd10);
+    ingest(ue_report(50, 7, 3000, 4), 1'b1);
+    expect_single_ue(50, 7, 1024, 3000, 1);
+    ring_spacing();
+    strobe(1, STROBE_ACCEPTED);
+    reg_expect(REG_AVG_SHIFT, 16'd10);
+    wait_grants();
+    reg_expect(REG_AVG_SHIFT, 16'd10);
+    core_cycles(1200);
+    reg_expect(REG_AVG_SHIFT, 16'd10);
+
+    // A ring reset alone keeps k
+    ring_spacing();
+    ring_reset();
+    ring_idle(8);
+    reg_expect(REG_AVG_SHIFT, 16'd10);
+
+    // A core reset alone restores the reset value
+    ring_spacing();
+    core_reset();
+    wait_init();
+    reg_expect(REG_AVG_SHIFT, SHIFT_RESET);
+
+    // Core reset in mid-write: the write is neither kept nor replayed
+    reg_write(REG_AVG_SHIFT, 16'd8);
+    armed_delay      = 3.0 * RING_PERIOD + 2.0;
+    armed_core_reset = 1'b1;
+    reg_write(REG_AVG_SHIFT, 16'd5);
+    wait_armed();
+    wait_init();
+    collect(flags, data);
+    if ((flags & ERROR) !== ERROR)
+      fail("no error flag after a core reset in mid-write of AVG_SHIFT");
+    reg_expect(REG_AVG_SHIFT, SHIFT_RESET);
+    core_cycles(300);
+    reg_expect(REG_AVG_SHIFT, SHIFT_RESET);
+
+    // Both resets together
+    reg_write(REG_AVG_SHIFT, 16'd4);
+    ring_spacing();
+    both_resets();
+    wait_init();
+    reg_expect(REG_AVG_SHIFT, SHIFT_RESET);
+  endtask
+
+  // ==========================================================================
+  // Test: window shift written across the start of the update sweep
+  // ==========================================================================
+
+  // UEs 2 and 253 are reset and granted 100 bytes in a seed slot. The sweep
+  // that follows puts each into reciprocal step 56 of its octave at k = 4
+  // and step 63 at k = 10. In the probe slot each meets a reset UE in step
+  // 60 on its own subband, so the winner tells which k its sweep used. The
+  // two UEs stand at both ends of the sweep, so a sweep that changed k part
+  // way shows as a split.
+  localparam int EDGE_LOW    = 2;
+  localparam int EDGE_HIGH   = 253;
+  localparam int EDGE_HEADER = 70;
+
+  int      edge_slot = 0;
+  longint  edge_length = -1;
+  realtime edge_keys  [$];
+  bit      edge_newer [$];
+
+  // The key is the time from the write's header to the end-of-slot beat of
+  // the seed slot, which is a fixed number of cycles after the sweep starts.
+  task automatic edge_point(input real strobe_delay, input bit write, input logic [15:0] old_shift,
+                            input logic [15:0] new_shift);
+    realtime reference;
+    realtime capture;
+    realtime key;
+    bit      low_four;
+    bit      high_four;
+    bit      newer;
+
+    // Seed slot with the timed write
+    ingest(ue_report_on(EDGE_LOW, 0, 7, 100, 16384), 1'b0, 1'b1);
+    ingest(ue_report_on(EDGE_HIGH, 1, 7, 100, 4096), 1'b1);
+    edge_slot++;
+    expect_beat(grant_beat(1, EDGE_HIGH, 7, 1, 100));
+    expect_beat(grant_beat(0, EDGE_LOW, 7, 1, 100));
+    expect_beat(end_beat(edge_slot, 2, 2));
+    ring_spacing();
+    @(negedge ring_clk);
+    reference = $realtime;
+    fork
+      begin
+        #(strobe_delay);
+        @(negedge core_clk);
+        strobe_kind = STROBE_ACCEPTED;
+        strobe_in   = 1'b1;
+        @(posedge core_clk);
+        capture = $realtime;
+        @(negedge core_clk);
+        strobe_in = 1'b0;
+      end
+      begin
+        if (write) begin
+          ring_idle(EDGE_HEADER - 1);
+          reg_write(REG_AVG_SHIFT, new_shift);
+          if (header_time - reference - EDGE_HEADER * RING_PERIOD > 0.001 ||
+              reference + EDGE_HEADER * RING_PERIOD - header_time > 0.001)
+            fail("window shift write left at the wrong ring edge");
+        end
+      end
+    join
+    wait_grants();
+    if (edge_length >= 0 && last_decision != edge_length)
+      fail($sformatf("seed slot took %0d cycles, the first took %0d", last_decision, edge_length));
+    edge_length = last_decision;
+    key         = capture + last_decision * core_period - header_time;
+    core_cycles(1200);
+
+    // Probe slot
+    ingest(ue_report_on(EDGE_LOW, 2, 7, 100), 1'b0, 1'b1);
+    ingest(ue_report_on(EDGE_LOW + 1, 2, 7, 100, 15872), 1'b0, 1'b1);
+    ingest(ue_report_on(EDGE_HIGH, 3, 7, 100), 1'b0, 1'b1);
+    ingest(ue_report_on(EDGE_HIGH - 1, 3, 7, 100, 3968), 1'b1);
+    edge_slot++;
+    expect_either(grant_beat(3, EDGE_HIGH, 7, 1, 100), grant_beat(3, EDGE_HIGH - 1, 7, 1, 100));
+    expect_either(grant_beat(2, EDGE_LOW, 7, 1, 100), grant_beat(2, EDGE_LOW + 1, 7, 1, 100));
+    expect_beat(end_beat(edge_slot, 2, 2));
+    strobe(1, STROBE_ACCEPTED);
+    wait_grants();
+    core_cycles(1200);
+    high_four = !beat_choices.pop_front();
+    low_four  = !beat_choices.pop_front();
+    if (low_four != high_four)
+      fail($sformatf("one sweep used two window shifts: UE %0d at k = %0d, UE %0d at k = %0d", EDGE_LOW,
+                     low_four ? 4 : 10, EDGE_HIGH, high_four ? 4 : 10));
+    newer = low_four == (new_shift == 16'd4);
+    if (!write && newer)
+      fail($sformatf("sweep with no write pending did not use k = %0d", old_shift));
+    if (write) begin
+      edge_keys.push_back(key);
+      edge_newer.push_back(newer);
+      $display("window shift %0d to %0d, write %0.3f ns before the end-of-slot beat: sweep used %0d", old_shift,
+               new_shift, key, newer ? new_shift : old_shift);
+    end
+  endtask
+
+  task automatic test_shift_edge();
+    logic [15:0] shift;
+    real         offset;
+    real         early;
+    real         late;
+    bit          seen [0:1];
+
+    power_up();
+    commit_rate(7, 1024);
+    shift = 16'd4;
+    reg_write(REG_AVG_SHIFT, shift);
+
+    // Seed slot length, with no write
+    edge_point(10.0, 1'b0, shift, 16'd10);
+    offset = EDGE_HEADER * RING_PERIOD - edge_length * core_period;
+
+    // A write 0 ns before the beat lands in the sweep and one 300 ns before
+    // lands in the decision. The bracket is halved to 2 ns, then crossed in
+    // steps of a core cycle. Each point swaps k between 4 and 10.
+    late  = 0.0;
+    early = 300.0;
+    for (int point = 0; point < 2; point++) begin
+      edge_point((point == 0 ? late : early) + offset, 1'b1, shift, 16'(14 - shift));
+      shift = 16'(14 - shift);
+      if (edge_newer[$] != (point == 1))
+        fail($sformatf("write %0.3f ns before the end-of-slot beat %s", edge_keys[$],
+                       point == 0 ? "was used by a sweep already running" : "was not used by its sweep"));
+      if (point == 0)
+        late = edge_keys[$];
+      else
+        early = edge_keys[$];
+    end
+    for (int halving = 0; halving < 10 && early - late > 2.0; halving++) begin
+      edge_point((early + late) / 2.0 + offset, 1'b1, shift, 16'(14 - shift));
+      shift = 16'(14 - shift);
+      if (edge_newer[$] && edge_keys[$] < early)
+        early = edge_keys[$];
+      if (!edge_newer[$] && edge_keys[$] > late)
+        late = edge_keys[$];
+    end
+    for (int step = -4; step <= 4; step++) begin
+      edge_point(late + step * core_period + offset, 1'b1, shift, 16'(14 - shift));
+      shift = 16'(14 - shift);
+    end
+
+    // Every seed slot has one length, so the key places each write against
+    // the sweep start. The sweep takes the new k exactly when the write
+    // lands earlier than some fixed time before the beat.
+    seen = '{1'b0, 1'b0};
+    foreach (edge_keys[i]) begin
+      seen[edge_newer[i]] = 1'b1;
+      foreach (edge_keys[j])
+        if (edge_keys[i] < edge_keys[j] && edge_newer[i] && !edge_newer[j])
+          fail($sformatf("write %0.3f ns before the end-of-slot beat was used, one %0.3f ns before was not",
+                         edge_keys[i], edge_keys[j]));
+    end
+    if (!seen[0] || !seen[1])
+      fail("scan did not cross the start of the sweep");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
   initial begin
     string case_name;
+    string case_list;
+    string case_names [$];
     string test_name;
     real   watchdog_ns;
+    int    start;
 
     $timeformat(-9, 3, " ns", 12);
     case_name = "";
     test_name = "";
-    if ($value$plusargs("case=%s", case_name)) begin
+    if ($value$plusargs("cases=%s", case_list)) begin
+      run_name = {"cases=", case_list};
+      start    = 0;
+      for (int i = 0; i <= case_list.len(); i++) begin
+        if (i == case_list.len() || case_list[i] == ",") begin
+          if (i == start)
+            fail({"empty name in +cases=", case_list});
+          case_names.push_back(case_list.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+      workload_run = case_names.size() == 1 && case_names[0] == "workload";
+      watchdog_ns  = 3.0e6 * case_names.size();
+    end else if ($value$plusargs("case=%s", case_name)) begin
       run_name     = {"case=", case_name};
+      case_names.push_back(case_name);
       workload_run = case_name == "workload";
       watchdog_ns  = 3.0e6;
     end else if ($value$plusargs("test=%s", test_name)) begin
       run_name    = {"test=", test_name};
       watchdog_ns = 2.0e6;
     end else begin
-      fail("no +case= or +test= given");
+      fail("no +case=, +cases= or +test= given");
     end
 
     fork
@@ -1944,8 +2275,9 @@
       end
     join_none
 
-    if (case_name != "") begin
-      run_case(case_name);
+    if (case_names.size() != 0) begin
+      foreach (case_names[i])
+        run_case(case_names[i]);
     end else begin
       case (test_name)
         "core_reset":      test_core_reset();
@@ -1953,6 +2285,8 @@
         "resets_crossing": test_resets_crossing();
         "ring":            test_ring();
         "slots":           test_slots();
+        "avg_shift":       test_avg_shift();
+        "shift_edge":      test_shift_edge();
         default:           fail({"unknown test ", test_name});
       endcase
       wait_grants();
