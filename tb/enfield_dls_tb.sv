// ----------------------------------------------------------------------------
// enfield_dls_tb.sv
// Self-checking testbench of the scheduler macro
// ----------------------------------------------------------------------------

module enfield_dls_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real RING_PERIOD = 20.0;
  localparam real RESET_MIN   = 100.0;
  localparam int  TIMEOUT     = 20000;
  localparam int  SPACING     = 12;
  localparam int  INIT_CYCLES = 256;
  localparam int  SYNC_EDGES  = 4;

  localparam logic [1:0] OP_READ    = 2'd0;
  localparam logic [1:0] OP_WRITE   = 2'd1;
  localparam logic [1:0] OP_COLLECT = 2'd2;
  localparam logic [1:0] OP_NONE    = 2'd3;

  localparam logic [3:0] SERVED = 4'b1000;
  localparam logic [3:0] BUSY   = 4'b0100;
  localparam logic [3:0] ERROR  = 4'b0010;
  localparam logic [3:0] VALID  = 4'b0001;

  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_COMMIT          = 8'h01;
  localparam logic [7:0] REG_STATUS          = 8'h02;
  localparam logic [7:0] REG_SLOTS           = 8'h03;
  localparam logic [7:0] REG_OVERRUNS        = 8'h04;
  localparam logic [7:0] REG_RTX_DROPS       = 8'h05;
  localparam logic [7:0] REG_DECISION_CYCLES = 8'h06;
  localparam logic [7:0] REG_RTX_LEVEL       = 8'h07;
  localparam logic [7:0] REG_RATE            = 8'h10;

  localparam logic [15:0] ID_VALUE = 16'hD15C;

  localparam logic [15:0] ST_COMMIT   = 16'h0001;
  localparam logic [15:0] ST_DECISION = 16'h0002;
  localparam logic [15:0] ST_SWEEP    = 16'h0004;
  localparam logic [15:0] ST_INIT     = 16'h0008;

  localparam logic [7:0] CMD_END            = 8'h00;
  localparam logic [7:0] CMD_INGEST         = 8'h01;
  localparam logic [7:0] CMD_STROBE         = 8'h02;
  localparam logic [7:0] CMD_EXPECT         = 8'h03;
  localparam logic [7:0] CMD_WAIT_GRANTS    = 8'h04;
  localparam logic [7:0] CMD_WAIT           = 8'h05;
  localparam logic [7:0] CMD_RING_WRITE     = 8'h06;
  localparam logic [7:0] CMD_RING_READ      = 8'h07;
  localparam logic [7:0] CMD_OVERRUN_STROBE = 8'h08;
  localparam logic [7:0] CMD_TREADY         = 8'h09;

  localparam int STROBE_FREE     = 0;
  localparam int STROBE_ACCEPTED = 1;
  localparam int STROBE_OVERRUN  = 2;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic [127:0] ingest_tdata;
  logic         ingest_tvalid;
  logic         ingest_tlast;
  logic         ingest_tready;
  logic [63:0]  grant_tdata;
  logic         grant_tvalid;
  logic         grant_tlast;
  logic         grant_tready;
  logic         strobe_in;
  logic         strobe_out;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  enfield_dls dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ingest_tdata   (ingest_tdata),
    .ingest_tvalid  (ingest_tvalid),
    .ingest_tlast   (ingest_tlast),
    .ingest_tready  (ingest_tready),
    .grant_tdata    (grant_tdata),
    .grant_tvalid   (grant_tvalid),
    .grant_tlast    (grant_tlast),
    .grant_tready   (grant_tready),
    .strobe_in      (strobe_in),
    .strobe_out     (strobe_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string   run_name       = "";
  bit      workload_run   = 1'b0;
  real     core_period    = 1.01725;
  realtime core_edge_time = 0.0;
  realtime ring_edge_time = 0.0;
  longint  core_cycle     = 0;
  int      ring_cycle     = 0;
  bit      core_checks    = 1'b0;

  // Failure ends the run at once, so that a mutant costs little time.
  task automatic fail(input string message);
    $display("BENCH FAIL at %t: %s", $realtime, message);
    $error("%s", message);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      if (core_clk)
        core_edge_time = $realtime;
    end
  end

  // The ring clock starts off the core grid, so the phase between the clocks
  // drifts through the run.
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      ring_clk       = 1'b1;
      ring_edge_time = $realtime;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Input defaults
  // ==========================================================================

  int      tready_mode        = 0;
  int      tready_probability = 256;
  logic    tready_level       = 1'b1;
  int      strobe_kind        = STROBE_FREE;

  initial begin
    core_rst_n    = 1'b1;
    ring_rst_n    = 1'b1;
    ingest_tdata  = '0;
    ingest_tvalid = 1'b0;
    ingest_tlast  = 1'b0;
    grant_tready  = 1'b1;
    strobe_in     = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
  end

  // Grant back-pressure
  always @(negedge core_clk) begin
    if (tready_mode == 1)
      grant_tready <= ($urandom_range(255) < tready_probability);
    else
      grant_tready <= tready_level;
  end

  // ==========================================================================
  // Core-side samples
  // ==========================================================================

  // Outputs are sampled in mid-cycle. They may change only at a rising
  // core_clk edge, so the sample is the value that the next edge sees.
  logic         s_ingest_tready;
  logic         s_grant_tvalid;
  logic         s_grant_tlast;
  logic [63:0]  s_grant_tdata;
  logic         s_strobe_out;
  logic         strobe_at_edge;
  bit           strobe_seen_edge = 1'b0;

  // The reset checks run in the same block as the samples, so that no
  // simulator can order them before the samples are taken.
  always @(negedge core_clk) begin
    s_ingest_tready = ingest_tready;
    s_grant_tvalid  = grant_tvalid;
    s_grant_tlast   = grant_tlast;
    s_grant_tdata   = grant_tdata;
    s_strobe_out    = strobe_out;
    check_reset_gating();
  end

  // Handshake outputs change only after a core_clk edge
  always @(ingest_tready or grant_tvalid or grant_tlast or grant_tdata or strobe_out) begin
    if (core_checks && !test_mode && $realtime != core_edge_time)
      fail($sformatf("core output changed between core_clk edges (tready %b tvalid %b strobe_out %b)",
                     ingest_tready, grant_tvalid, strobe_out));
  end

  // ==========================================================================
  // Core reset tracking
  // ==========================================================================

  int  core_fall_edges    = 0;
  int  core_release_edges = 1 << 20;
  bit  core_episode       = 1'b0;
  bit  grant_quiet        = 1'b0;
  bit  tlast_hold         = 1'b0;

  int  core_releases      = 0;

  // Outputs are judged only once the first reset has acted, two edges after
  // its fall, since the design may start in any state.
  always @(negedge core_rst_n) begin
    core_episode    = 1'b1;
    core_fall_edges = 0;
    tlast_hold      = 1'b0;
  end

  // Beats accepted in the first two edges after the fall are still compared;
  // whatever the reset cut off is dropped at the release.
  logic [64:0] expected_beats [$];
  longint      decision_starts [$];

  always @(posedge core_rst_n) begin
    core_release_edges = 0;
    core_releases++;
    if (core_episode) begin
      expected_beats.delete();
      decision_starts.delete();
    end
  end

  // ==========================================================================
  // Core monitor
  // ==========================================================================

  logic        strobe_previous   = 1'b0;
  bit          beat_pending      = 1'b0;
  logic [64:0] pending_beat;
  int          beats_accepted    = 0;
  int          records_accepted  = 0;
  int          decisions         = 0;
  longint      last_decision     = 0;
  longint      longest_decision  = 0;
  int          longest_passes    = 0;
  int          slot_reports      = 0;
  int          decision_reports [$];
  int          longest_reports   = 0;
  longint      init_deadline     = -1;
  longint      ingest_deadline   = -1;
  longint      grants_deadline   = -1;
  longint      tvalid_deadline   = -1;

  function automatic string beat_text(input logic [64:0] beat);
    if (beat[63:62] == 2'd2)
      return $sformatf("eos last=%b slot=%0d grants=%0d passes=%0d rest=%h", beat[64], beat[61:46],
                       beat[45:41], beat[40:38], beat[37:0]);
    return $sformatf("kind=%0d last=%b sb=%0d ue=%0d cqi=%0d harq=%0d pass=%0d zero=%h bytes=%0d",
                     beat[63:62], beat[64], beat[61:57], beat[56:49], beat[48:45], beat[44:41],
                     beat[40:38], beat[37:16], beat[15:0]);
  endfunction

  always @(posedge core_clk) begin
    logic [64:0] beat;
    longint      length;

    // Strobe chain
    if (strobe_seen_edge && core_checks && s_strobe_out !== strobe_at_edge)
      fail($sformatf("strobe_out %b is not strobe_in %b of the previous edge", s_strobe_out, strobe_at_edge));
    strobe_at_edge   = strobe_in;
    strobe_seen_edge = 1'b1;

    // Strobe rising edges
    if (strobe_in && !strobe_previous && strobe_kind == STROBE_ACCEPTED) begin
      decision_starts.push_back(core_cycle);
      decision_reports.push_back(slot_reports);
      slot_reports = 0;
    end
    if (strobe_in && core_rst_n)
      grant_quiet = 1'b0;

    // Ingest acceptance and the hold after tlast
    if (tlast_hold && core_checks && s_ingest_tready !== 1'b0)
      fail("ingest_tready high after a tlast beat before the next strobe");
    if (strobe_in)
      tlast_hold = 1'b0;
    if (ingest_tvalid && s_ingest_tready === 1'b1) begin
      records_accepted++;
      if (ingest_tdata[127:124] == 4'd1)
        slot_reports++;
      if (ingest_tlast && core_rst_n)
        tlast_hold = 1'b1;
    end

    // Grant beat held until accepted
    if (beat_pending && core_checks && !(core_episode && core_fall_edges >= 2)) begin
      if (s_grant_tvalid !== 1'b1 || {s_grant_tlast, s_grant_tdata} !== pending_beat)
        fail($sformatf("grant beat changed before it was accepted: was %s, now tvalid=%b %s",
                       beat_text(pending_beat), s_grant_tvalid, beat_text({s_grant_tlast, s_grant_tdata})));
    end

    // Grant acceptance
    if (core_checks && s_grant_tvalid === 1'b1 && grant_tready) begin
      beat = {s_grant_tlast, s_grant_tdata};
      beats_accepted++;
      if ($isunknown(beat))
        fail($sformatf("grant beat with unknown bits %h", beat));
      if (expected_beats.size() == 0)
        fail($sformatf("unexpected grant beat %s", beat_text(beat)));
      if (beat !== expected_beats[0])
        fail($sformatf("grant beat %0d mismatch: got %s, expected %s", beats_accepted, beat_text(beat),
                       beat_text(expected_beats[0])));
      void'(expected_beats.pop_front());
      if (beat[64]) begin
        if (decision_starts.size() == 0)
          fail("end-of-slot beat without an accepted strobe");
        length = core_cycle - decision_starts.pop_front();
        decisions++;
        last_decision = length;
        if (length > longest_decision) begin
          longest_decision = length;
          longest_passes   = beat[40:38];
          longest_reports  = decision_reports.size() > 0 ? decision_reports[0] : 0;
        end
        if (decision_reports.size() > 0)
          void'(decision_reports.pop_front());
      end
    end
    beat_pending = core_checks && s_grant_tvalid === 1'b1 && !grant_tready;
    pending_beat = {s_grant_tlast, s_grant_tdata};

    // Reset counters
    if (core_episode && !core_rst_n)
      core_fall_edges++;
    if (core_episode && !core_rst_n && core_fall_edges >= 2)
      core_checks = 1'b1;
    if (core_rst_n && core_release_edges < (1 << 20))
      core_release_edges++;
    if (core_episode && core_rst_n && core_release_edges > 8)
      core_episode = 1'b0;
    if (core_fall_edges == 2 && !core_rst_n)
      grant_quiet = 1'b1;

    // Time-outs of the waits
    if (init_deadline >= 0 && core_cycle > init_deadline)
      fail("ingest_tready never rose after the reset");
    if (ingest_deadline >= 0 && core_cycle > ingest_deadline)
      fail($sformatf("ingest beat %h not accepted in %0d cycles", ingest_tdata, TIMEOUT));
    if (grants_deadline >= 0 && core_cycle > grants_deadline)
      fail($sformatf("%0d expected grant beats not seen in %0d cycles, next %s", expected_beats.size(), TIMEOUT,
                     beat_text(expected_beats[0])));
    if (tvalid_deadline >= 0 && core_cycle > tvalid_deadline)
      fail("grant_tvalid never rose");

    strobe_previous = strobe_in;
    core_cycle++;
  end

  // Reset gating of the handshakes
  bit core_known = 1'b0;

  // ingest_tready rises at the 261st edge after the release (257th in test
  // mode): synchronizer and plain flops, initialization, port register.
  bit init_waiting = 1'b0;
  always @(posedge core_rst_n) init_waiting = core_episode;

  task automatic check_reset_gating();
    if (init_waiting && core_rst_n && s_ingest_tready === 1'b1) begin
      init_waiting = 1'b0;
      if (core_release_edges != INIT_CYCLES + 1 + (test_mode ? 0 : SYNC_EDGES))
        fail($sformatf("ingest_tready rose %0d edges after the reset, not %0d", core_release_edges,
                       INIT_CYCLES + 1 + (test_mode ? 0 : SYNC_EDGES)));
    end
    if (core_checks) begin
      if (!core_rst_n && core_fall_edges >= 2)
        core_known = 1'b1;
      if (core_known && $isunknown({ingest_tready, grant_tvalid, strobe_out}))
        fail($sformatf("unknown control output: tready %b tvalid %b strobe_out %b", ingest_tready, grant_tvalid,
                       strobe_out));
      if (core_known && grant_tvalid === 1'b1 && $isunknown(grant_tlast))
        fail("grant_tlast unknown in a valid beat");
      if (core_episode && !core_rst_n && core_fall_edges >= 2) begin
        if (s_ingest_tready !== 1'b0)
          fail($sformatf("ingest_tready %b in reset, %0d edges after core_rst_n fell", s_ingest_tready,
                         core_fall_edges));
        if (s_grant_tvalid !== 1'b0)
          fail($sformatf("grant_tvalid %b in reset, %0d edges after core_rst_n fell", s_grant_tvalid,
                         core_fall_edges));
      end
      // The synchronizer holds the reset for four more edges, except in test
      // mode where the port drives it directly.
      if (core_rst_n && core_release_edges < INIT_CYCLES + (test_mode ? 0 : SYNC_EDGES) &&
          s_ingest_tready !== 1'b0)
        fail($sformatf("ingest_tready %b only %0d edges after the reset, before the initialization",
                       s_ingest_tready, core_release_edges));
      if (grant_quiet && s_grant_tvalid !== 1'b0)
        fail("grant_tvalid high after a reset before any strobe");
    end
  endtask

  // ==========================================================================
  // Ring monitor
  // ==========================================================================

  // Last input byte, its place in the packet and the header of its packet
  logic        in_valid           = 1'b0;
  logic [7:0]  in_data            = '0;
  int          in_index           = 0;
  logic [7:0]  in_header          = '0;
  logic [7:0]  out_header;
  logic [7:0]  out_bytes [0:3];
  int          out_index          = 0;
  logic        out_valid_previous = 1'b0;
  logic [31:0] out_packets [$];

  always @(posedge ring_clk) begin
    in_index = ring_in_valid && in_valid ? in_index + 1 : 0;
    in_valid = ring_in_valid;
    in_data  = ring_in_data;
    if (ring_in_valid && in_index == 0)
      in_header = ring_in_data;
    ring_cycle++;
  end

  // Ring outputs change only after a ring_clk edge
  always @(ring_out_valid or ring_out_data) begin
    if (ring_cycle >= 2 && $realtime != ring_edge_time)
      fail("ring output changed between ring_clk edges");
  end

  // Every byte is the input byte of one ring edge earlier. An addressed
  // packet may change only its header flags and, on a collect, its data.
  always @(negedge ring_clk) begin
    logic       valid;
    logic [7:0] data;
    logic [7:0] header;
    logic [7:0] expected;
    bit         addressed;

    valid  = ring_out_valid;
    data   = ring_out_data;
    header = in_header;
    addressed = header[7:6] == 2'd0 && header[5:4] != OP_NONE;

    if (ring_cycle >= 3) begin
      if (valid !== in_valid)
        fail($sformatf("ring_out_valid %b, ring_in_valid was %b", valid, in_valid));
      if (valid && $isunknown(data))
        fail("ring_out_data unknown in a valid cycle");
      if (!valid && data !== in_data)
        fail($sformatf("ring_out_data %h in an idle cycle, ring_in_data was %h", data, in_data));
      if (valid) begin
        case (in_index)
          0: begin
            expected = {in_data[7:6] - 2'd1, in_data[5:0]};
            if (data[7:4] !== expected[7:4])
              fail($sformatf("ring header %h out, %h in: hop count or operation wrong", data, in_data));
            if (!addressed && data[3:0] !== expected[3:0])
              fail($sformatf("ring header %h out, %h in: flags of a passing packet changed", data, in_data));
            if (addressed && data[5:4] != OP_COLLECT && data[1:0] !== in_data[1:0])
              fail($sformatf("ring header %h: error or data valid set on a read or write", data));
            if (addressed && data[3] && data[2])
              fail($sformatf("ring header %h: served and busy both set", data));
            if (addressed && data[5:4] == OP_COLLECT && data[2])
              fail($sformatf("ring header %h: a collect found the handshake busy", data));
            out_header = data;
          end
          1: begin
            if (data !== in_data)
              fail($sformatf("ring address byte %h out, %h in", data, in_data));
          end
          default: begin
            // A served collect with valid data is compared by its sender.
            if (!(addressed && header[5:4] == OP_COLLECT && out_header[3]) && data !== in_data)
              fail($sformatf("ring data byte %0d is %h out, %h in", in_index, data, in_data));
          end
        endcase
      end

      // Packet capture
      if (valid) begin
        out_index = out_valid_previous ? out_index + 1 : 0;
        if (out_index < 4)
          out_bytes[out_index] = data;
        if (out_index == 3)
          out_packets.push_back({out_bytes[0], out_bytes[1], out_bytes[2], out_bytes[3]});
      end
    end
    out_valid_previous = valid;
  end

  // ==========================================================================
  // Reset tasks
  // ==========================================================================

  // Core reset edges are placed at 30% of a core_clk cycle, never on an edge.
  task automatic core_phase();
    @(posedge core_clk);
    #(0.3 * core_period);
  endtask

  task automatic core_reset(input real length = RESET_MIN);
    core_phase();
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real length = RESET_MIN);
    @(posedge ring_clk);
    #(0.25 * RING_PERIOD);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(input real length = RESET_MIN);
    core_phase();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // Waits that can time out register a deadline with the core monitor.
  task automatic wait_init();
    init_deadline = core_cycle + 2000;
    while (s_ingest_tready !== 1'b1 || core_release_edges < 2)
      @(posedge core_clk);
    init_deadline = -1;
  endtask

  task automatic power_up();
    #1.0;
    both_resets();
    wait_init();
  endtask

  // ==========================================================================
  // Core drivers
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // A beat stays offered until accepted. With keep set, tvalid stays high at
  // the return so that the next beat follows without a gap. Beats are driven
  // by one process, which keeps the build small.
  logic [127:0] ingest_record;
  logic         ingest_last;
  bit           ingest_keep;
  bit           ingest_pending = 1'b0;

  initial begin
    forever begin
      wait (ingest_pending);
      if (!ingest_tvalid)
        @(negedge core_clk);
      ingest_tdata    = ingest_record;
      ingest_tlast    = ingest_last;
      ingest_tvalid   = 1'b1;
      ingest_deadline = core_cycle + TIMEOUT;
      do
        @(posedge core_clk);
      while (s_ingest_tready !== 1'b1);
      ingest_deadline = -1;
      @(negedge core_clk);
      if (!ingest_keep)
        ingest_stop();
      ingest_pending = 1'b0;
    end
  end

  task automatic ingest(input logic [127:0] record, input logic last, input bit keep = 1'b0);
    ingest_record  = record;
    ingest_last    = last;
    ingest_keep    = keep;
    ingest_pending = 1'b1;
    wait (!ingest_pending);
  endtask

  task automatic ingest_stop();
    ingest_tvalid = 1'b0;
    ingest_tlast  = 1'b0;
    ingest_tdata  = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic strobe(input int length, input int kind);
    @(negedge core_clk);
    strobe_kind = kind;
    strobe_in   = 1'b1;
    repeat (length) @(negedge core_clk);
    strobe_in = 1'b0;
  endtask

  task automatic expect_beat(input logic [64:0] beat);
    expected_beats.push_back(beat);
  endtask

  task automatic wait_grants();
    grants_deadline = core_cycle + TIMEOUT;
    while (expected_beats.size() != 0)
      @(posedge core_clk);
    grants_deadline = -1;
  endtask

  task automatic wait_tvalid();
    tvalid_deadline = core_cycle + TIMEOUT;
    while (s_grant_tvalid !== 1'b1)
      @(posedge core_clk);
    tvalid_deadline = -1;
  endtask

  // ==========================================================================
  // Records and beats
  // ==========================================================================

  function automatic logic [127:0] ue_report(input int ue, input int cqi, input int buffer, input int weight = 0);
    logic [127:0] record;
    record          = '0;
    record[127:124] = 4'd1;
    record[123:116] = ue[7:0];
    record[114:111] = weight[3:0];
    record[95:72]   = buffer[23:0];
    for (int s = 0; s < 18; s++)
      record[4 * s +: 4] = cqi[3:0];
    return record;
  endfunction

  // Report with one CQI on a single subband and zero elsewhere; a
  // non-negative initial throughput sets the reset flag.
  function automatic logic [127:0] ue_report_on(input int ue, input int subband, input int cqi, input int buffer,
                                                input int initial_throughput = -1);
    logic [127:0] record;
    record                   = ue_report(ue, 0, buffer);
    record[4 * subband +: 4] = cqi[3:0];
    if (initial_throughput >= 0) begin
      record[115]    = 1'b1;
      record[110:96] = initial_throughput[14:0];
    end
    return record;
  endfunction

  function automatic logic [127:0] rtx_request(input int ue, input int subband, input int harq, input int size);
    logic [127:0] record;
    record          = {32'h0, 96'h5A5A_A5A5_0F0F_F0F0_3C3C_C3C3};
    record[127:124] = 4'd2;
    record[123:116] = ue[7:0];
    record[115:111] = subband[4:0];
    record[110:107] = harq[3:0];
    record[106:96]  = size[10:0];
    return record;
  endfunction

  function automatic logic [64:0] grant_beat(input int subband, input int ue, input int cqi, input int pass,
                                             input int bytes);
    return {1'b0, 2'd0, subband[4:0], ue[7:0], cqi[3:0], 4'd0, pass[2:0], 22'd0, bytes[15:0]};
  endfunction

  function automatic logic [64:0] rtx_beat(input int subband, input int ue, input int harq, input int size);
    int bytes;
    bytes = 16 * size;
    return {1'b0, 2'd1, subband[4:0], ue[7:0], 4'd0, harq[3:0], 3'd0, 22'd0, bytes[15:0]};
  endfunction

  function automatic logic [64:0] end_beat(input int slot, input int grants, input int passes);
    return {1'b1, 2'd2, slot[15:0], grants[4:0], passes[2:0], 38'd0};
  endfunction

  // One reported UE with one CQI on every subband: the subbands tie, so they
  // are granted in order 0 to 17 until the buffer drains. A drained UE leaves
  // pass 2 with no candidate.
  task automatic expect_single_ue(input int ue, input int cqi, input int rate, input int buffer,
                                  input int slot);
    int remaining;
    int grants;
    int estimate;
    int bytes;
    remaining = buffer;
    grants    = 0;
    for (int s = 0; s < 18 && remaining > 0; s++) begin
      estimate = s < 17 ? (rate + 3) / 4 : (rate + 63) / 64;
      bytes    = estimate < remaining ? estimate : remaining;
      expect_beat(grant_beat(s, ue, cqi, 1, bytes));
      remaining -= bytes;
      grants++;
    end
    expect_beat(end_beat(slot, grants, grants == 18 ? 1 : 2));
  endtask

  // UEs with equal reports tie on every subband, and each drains on its
  // first grant. Candidates 1 and 2 take one subband each per pass, so the
  // first eight UEs are granted over four passes.
  task automatic expect_tied_ues(input int first, input int count, input int cqi, input int buffer,
                                 input int slot);
    int grants;
    int passes;
    grants = count < 8 ? count : 8;
    passes = (count + 1) / 2 >= 4 ? 4 : (count + 1) / 2 + 1;
    for (int i = 0; i < grants; i++)
      expect_beat(grant_beat(i, first + i, cqi, i / 2 + 1, buffer));
    expect_beat(end_beat(slot, grants, passes));
  endtask

  // ==========================================================================
  // Ring drivers
  // ==========================================================================

  int  last_access_cycle = -100;
  bit  armed_core_reset  = 1'b0;
  bit  armed_ring_reset  = 1'b0;
  bit  armed_running     = 1'b0;
  real armed_delay       = 0.0;

  task automatic ring_spacing();
    while (ring_cycle < last_access_cycle + SPACING)
      ring_idle(1);
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      if (!ring_in_valid)
        ring_in_data = 8'($urandom);
    end
  endtask

  // Reset of one or both domains a set time after a header edge
  task automatic armed_reset(input bit core_side, input bit ring_side, input real delay);
    #(RING_PERIOD / 2.0 + delay);
    if (core_side)
      core_phase();
    if (core_side)
      core_rst_n = 1'b0;
    if (ring_side)
      ring_rst_n = 1'b0;
    #(RESET_MIN);
    core_rst_n    = 1'b1;
    ring_rst_n    = 1'b1;
    armed_running = 1'b0;
  endtask

  // The ring node leaves its reset through four flops. Eight cycles are
  // waited so that the next packet does not land on that edge.
  task automatic wait_armed();
    while (armed_running)
      @(negedge ring_clk);
    ring_idle(8);
  endtask

  // Drives one packet from the next falling ring_clk edge and returns at the
  // falling edge after its last byte, with ring_in_valid low.
  task automatic ring_drive(input logic [1:0] hop, input logic [1:0] op, input logic [7:0] address,
                            input logic [15:0] data);
    logic [7:0] bytes [0:3];
    bit         core_side;
    bit         ring_side;
    real        delay;
    bytes[0] = {hop, op, 4'b0000};
    bytes[1] = address;
    bytes[2] = data[15:8];
    bytes[3] = data[7:0];
    @(negedge ring_clk);
    if (hop == 2'd0 && (op == OP_READ || op == OP_WRITE))
      last_access_cycle = ring_cycle;
    if (armed_core_reset || armed_ring_reset) begin
      core_side        = armed_core_reset;
      ring_side        = armed_ring_reset;
      delay            = armed_delay;
      armed_core_reset = 1'b0;
      armed_ring_reset = 1'b0;
      armed_running    = 1'b1;
      fork
        armed_reset(core_side, ring_side, delay);
      join_none
    end
    for (int i = 0; i < 4; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'($urandom);
  endtask

  // Packets leave in the order they were sent, one ring edge later.
  task automatic ring_take(output logic [31:0] packet);
    int waited;
    waited = 0;
    while (out_packets.size() == 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 20)
        fail("ring packet did not come out");
    end
    packet = out_packets.pop_front();
  endtask

  function automatic string flag_text(input logic [3:0] flags);
    return $sformatf("served=%b busy=%b error=%b valid=%b", flags[3], flags[2], flags[1], flags[0]);
  endfunction

  // --------------------------------------------------------------------------
  // Ring server
  // --------------------------------------------------------------------------

  // Every packet goes through this one process, so that the packet code is
  // built once and not at each call.
  localparam int REQUEST_PACKET = 0;
  localparam int REQUEST_READ   = 1;
  localparam int REQUEST_FIRST  = 2;
  localparam int REQUEST_PAIR   = 3;

  int          request_kind;
  logic [1:0]  request_hop;
  logic [1:0]  request_op      [0:1];
  logic [7:0]  request_address [0:1];
  logic [15:0] request_data    [0:1];
  logic [3:0]  request_flags   [0:1];
  logic [3:0]  request_care;
  logic [15:0] request_mask;
  int          request_gap;
  string       request_what;
  bit          request_pending = 1'b0;
  logic [3:0]  reply_flags;
  logic [15:0] reply_data;

  initial begin
    logic [31:0] packet;
    logic [1:0]  hop;
    logic [1:0]  op;
    logic [3:0]  expected;
    logic [3:0]  care;

    forever begin
      while (!request_pending) begin
        @(negedge ring_clk or posedge request_pending);
        if (!request_pending)
          ring_in_data = 8'($urandom);
      end
      if (out_packets.size() != 0)
        fail("ring packets left over");
      case (request_kind)
        REQUEST_FIRST: begin
          ring_drive(2'd0, request_op[0], request_address[0], request_data[0]);
          ring_take(packet);
          if (packet[27:24] !== 4'b0000)
            fail($sformatf("%s left %s, expected unserved", request_what, flag_text(packet[27:24])));
        end
        REQUEST_PAIR: begin
          ring_spacing();
          ring_drive(2'd0, request_op[0], request_address[0], request_data[0]);
          ring_idle(request_gap);
          ring_drive(2'd0, request_op[1], request_address[1], request_data[1]);
          for (int i = 0; i < 2; i++) begin
            ring_take(packet);
            if (packet[27:24] !== request_flags[i])
              fail($sformatf("%s, packet %0d: left %s, expected %s", request_what, i + 1,
                             flag_text(packet[27:24]), flag_text(request_flags[i])));
          end
        end
        default: begin
          for (int i = 0; i < (request_kind == REQUEST_READ ? 2 : 1); i++) begin
            hop      = request_kind == REQUEST_READ ? 2'd0 : request_hop;
            op       = request_kind == REQUEST_READ ? (i == 0 ? OP_READ : OP_COLLECT) : request_op[0];
            expected = request_kind == REQUEST_READ ? (i == 0 ? SERVED : SERVED | VALID) : request_flags[0];
            care     = request_kind == REQUEST_READ ? 4'b1111 : request_care;
            if (op != OP_NONE)
              ring_spacing();
            ring_drive(hop, op, request_address[0], request_data[0]);
            ring_take(packet);
            reply_flags = packet[27:24];
            reply_data  = packet[15:0];
            if (packet[31:30] !== hop - 2'd1 || packet[29:28] !== op || packet[23:16] !== request_address[0])
              fail($sformatf("%s: packet %h left with the wrong hop count, operation or address", request_what,
                             packet));
            if ((reply_flags & care) !== (expected & care))
              fail($sformatf("%s: register %h op %0d hop %0d left %s, expected %s under %b", request_what,
                             request_address[0], op, hop, flag_text(reply_flags), flag_text(expected), care));
          end
          if (request_kind == REQUEST_READ && (reply_data & request_mask) !== (request_data[1] & request_mask))
            fail($sformatf("register %h reads %h, expected %h under mask %h", request_address[0], reply_data,
                           request_data[1], request_mask));
        end
      endcase
      request_pending = 1'b0;
    end
  end

  task automatic ring_access(input logic [1:0] hop, input logic [1:0] op, input logic [7:0] address,
                             input logic [15:0] data, input logic [3:0] expect_flags,
                             input logic [3:0] care_flags, input string what);
    request_kind       = REQUEST_PACKET;
    request_hop        = hop;
    request_op[0]      = op;
    request_address[0] = address;
    request_data[0]    = data;
    request_flags[0]   = expect_flags;
    request_care       = care_flags;
    request_what       = what;
    request_pending    = 1'b1;
    wait (!request_pending);
  endtask

  // A packet sent on the first ring edge after a reset ends passes unserved.
  task automatic ring_first(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                            input string what);
    request_kind       = REQUEST_FIRST;
    request_op[0]      = op;
    request_address[0] = address;
    request_data[0]    = data;
    request_what       = what;
    request_pending    = 1'b1;
    wait (!request_pending);
  endtask

  // Two packets to this copy with a gap between them, header flags exact
  task automatic ring_pair(input logic [1:0] first_op, input logic [7:0] first_address,
                           input logic [15:0] first_data, input logic [3:0] first_flags, input int gap,
                           input logic [1:0] second_op, input logic [7:0] second_address,
                           input logic [15:0] second_data, input logic [3:0] second_flags, input string what);
    request_kind       = REQUEST_PAIR;
    request_op[0]      = first_op;
    request_address[0] = first_address;
    request_data[0]    = first_data;
    request_flags[0]   = first_flags;
    request_gap        = gap;
    request_op[1]      = second_op;
    request_address[1] = second_address;
    request_data[1]    = second_data;
    request_flags[1]   = second_flags;
    request_what       = what;
    request_pending    = 1'b1;
    wait (!request_pending);
  endtask

  // Read and collect; a zero mask compares nothing.
  task automatic reg_check(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask,
                           output logic [15:0] data);
    request_kind       = REQUEST_READ;
    request_address[0] = address;
    request_data[0]    = 16'h0000;
    request_data[1]    = expected;
    request_mask       = mask;
    request_what       = "read";
    request_pending    = 1'b1;
    wait (!request_pending);
    data = reply_data;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected,
                            input logic [15:0] mask = 16'hFFFF);
    logic [15:0] unused;
    reg_check(address, expected, mask, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    reg_check(address, 16'h0000, 16'h0000, data);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data, input logic [1:0] hop = 2'd0);
    ring_access(hop, OP_WRITE, address, data, hop == 2'd0 ? SERVED : 4'b0000, 4'b1111, "write");
  endtask

  // Collect with served set and busy clear; error and data valid are left to
  // the caller.
  task automatic collect(output logic [3:0] flags, output logic [15:0] data);
    ring_access(2'd0, OP_COLLECT, 8'h00, 16'h0000, SERVED, 4'b1100, "collect");
    flags = reply_flags;
    data  = reply_data;
  endtask

  task automatic commit_rate(input int cqi, input int rate);
    reg_write(REG_RATE + 8'(cqi), 16'(rate));
    reg_write(REG_COMMIT, 16'h0001);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [159:0] script [0:16383];

  task automatic run_case(input string name);
    string        path;
    int           file;
    logic [7:0]   op;
    logic [23:0]  arg;
    logic [127:0] data;
    logic [15:0]  mask;
    bit           next_ingest;
    int           length;
    int           case_strobes;
    int           case_overruns;

    path = {"tests/cases/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0)
      fail({"case file missing: ", path});
    $fclose(file);
    for (int i = 0; i < 16384; i++)
      script[i] = {160{1'b1}};
    $readmemh(path, script);
    if (script[0] === {160{1'b1}} || $isunknown(script[0]))
      fail({"case file unreadable: ", path});

    power_up();
    case_strobes  = 0;
    case_overruns = 0;

    for (int index = 0; index < 16384; index++) begin
      op   = script[index][159:152];
      arg  = script[index][151:128];
      data = script[index][127:0];
      if ($isunknown(script[index]))
        fail($sformatf("case word %0d unreadable", index));
      case (op)
        CMD_END: begin
          wait_grants();
          if (decision_starts.size() != 0)
            fail($sformatf("%0d accepted strobes without an end-of-slot beat", decision_starts.size()));
          core_cycles(1200);
          if (s_grant_tvalid !== 1'b0)
            fail("grant beat after the last expected one");
          reg_expect(REG_STATUS, 16'h0000, 16'hFFFE);
          reg_expect(REG_SLOTS, 16'(case_strobes));
          reg_expect(REG_OVERRUNS, 16'(case_overruns));
          $display("case %s: %0d words, %0d records, %0d beats, %0d decisions", name, index + 1,
                   records_accepted, beats_accepted, decisions);
          return;
        end
        CMD_INGEST: begin
          next_ingest = index < 16383 && script[index + 1][159:152] == CMD_INGEST;
          ingest(data, arg[0], next_ingest);
        end
        CMD_STROBE: begin
          length = arg[7:0] == 8'd0 ? 1 : int'(arg[7:0]);
          strobe(length, STROBE_ACCEPTED);
          case_strobes++;
        end
        CMD_EXPECT: begin
          expect_beat({arg[0], data[63:0]});
        end
        CMD_WAIT_GRANTS: begin
          wait_grants();
        end
        CMD_WAIT: begin
          core_cycles(int'(arg));
        end
        CMD_RING_WRITE: begin
          reg_write(arg[7:0], data[15:0], arg[9:8]);
        end
        CMD_RING_READ: begin
          mask = arg[16] ? data[31:16] : 16'hFFFF;
          if (arg[9:8] != 2'd0) begin
            ring_access(arg[9:8], OP_READ, arg[7:0], 16'h0000, 4'b0000, 4'b1111, "read");
            ring_access(arg[9:8], OP_COLLECT, 8'h00, 16'h0000, 4'b0000, 4'b1111, "collect");
          end else begin
            reg_expect(arg[7:0], data[15:0], mask);
          end
        end
        CMD_OVERRUN_STROBE: begin
          strobe(1, STROBE_OVERRUN);
          case_overruns++;
        end
        CMD_TREADY: begin
          @(negedge core_clk);
          tready_probability = int'(data[7:0]);
          tready_level       = 1'b1;
          tready_mode        = arg == 24'd0 ? 0 : 1;
        end
        default: begin
          fail($sformatf("case word %0d has unknown op %h", index, op));
        end
      endcase
    end
    fail("case has no END word");
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  task automatic test_core_reset();
    logic [3:0]  flags;
    logic [15:0] data;
    int          releases;
    int          records_before;
    int          survivor;

    power_up();

    // Reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_COMMIT, 16'h0000);
    reg_expect(REG_STATUS, 16'h0000);
    reg_expect(REG_SLOTS, 16'h0000);
    reg_expect(REG_OVERRUNS, 16'h0000);
    reg_expect(REG_RTX_DROPS, 16'h0000);
    reg_expect(REG_DECISION_CYCLES, 16'h0000);
    reg_expect(REG_RTX_LEVEL, 16'h0000);
    for (int i = 0; i < 16; i++)
      reg_expect(REG_RATE + 8'(i), 16'h0000);

    // Strobe straight after power-up: an empty slot
    power_up();
    expect_beat(end_beat(1, 0, 1));
    strobe(1, STROBE_ACCEPTED);
    wait_grants();
    core_cycles(1200);
    reg_expect(REG_SLOTS, 16'd1);
    reg_expect(REG_DECISION_CYCLES, 16'(last_decision));

    // The table after reset is all zero, committed or not
    for (int cqi = 0; cqi < 16; cqi++)
      ingest(ue_report(cqi, cqi, 5000), cqi == 15, cqi < 15);
    reg_write(REG_COMMIT, 16'h0001);
    expect_beat(end_beat(2, 0, 1));
    strobe(1, STROBE_ACCEPTED);
    wait_grants();
    core_cycles(1200);
    reg_expect(REG_COMMIT, 16'h0000);

    // Strobe and ring traffic while the reset is held
    commit_rate(7, 1024);
    ring_spacing();
    fork
      core_reset(2000.0);
      begin
        core_cycles(20);
        strobe(3, STROBE_FREE);
        core_cycles(7);
        strobe(1, STROBE_FREE);
        ring_access(2'd0, OP_WRITE, REG_RATE + 8'd7, 16'h0001, 4'b0000, 4'b1111, "write in reset");
        ring_access(2'd0, OP_READ, REG_ID, 16'h0000, 4'b0000, 4'b1111, "read in reset");
        ring_access(2'd0, OP_COLLECT, 8'h00, 16'h4321, 4'b0000, 4'b1111, "collect in reset");
        ring_access(2'd1, OP_WRITE, REG_RATE + 8'd7, 16'h0001, 4'b0000, 4'b1111, "hop 1 in reset");
      end
    join

    // Beat offered in the first cycle after the release waits for the
    // initialization
    ingest(128'h0, 1'b0);
    reg_expect(REG_OVERRUNS, 16'h0000);
    reg_expect(REG_SLOTS, 16'h0000);
    reg_expect(REG_COMMIT, 16'h0000);
    reg_expect(REG_RATE + 8'd7, 16'h0000);

    // Reset in mid-beat during ingest: only the beat accepted after it counts
    commit_rate(7, 1024);
    survivor = -1;
    records_before = records_accepted;
    fork
      begin
        while (records_accepted < records_before + 6)
          @(posedge core_clk);
        core_reset();
      end
      begin
        for (int ue = 0; ue < 200 && survivor < 0; ue++) begin
          releases = core_releases;
          ingest(ue_report(ue, 7, 100000), 1'b0, 1'b1);
          if (core_releases != releases)
            survivor = ue;
        end
        ingest_stop();
      end
    join
    commit_rate(7, 1024);
    expect_single_ue(survivor, 7, 1024, 100000, 1);
    strobe(1, STROBE_ACCEPTED);
    wait_grants();
    core_cycles(1200);
    reg_expect(REG_DECISION_CYCLES, 16'(last_decision));

    // Reset during a decision, then a beat in the first cycle after it
    ingest(ue_report(10, 7, 1000000, 15), 1'b1);
    strobe(1, STROBE_ACCEPTED);
    core_cycles(400);
    core_reset();
    ingest(ue_report(11, 7, 600), 1'b1);
    reg_expect(REG_STATUS, 16'h0000);
    reg_expect(REG_SLOTS, 16'h0000);
    commit_rate(7, 1024);
    expect_single_ue(11, 7, 1024, 600, 1);
    strobe(1, STROBE_ACCEPTED);
    wait_grants();

    // Reset during the update sweep
    core_cycles(100);
    core_reset();
    wait_init();
    reg_expect(REG_STATUS, 16'h0000);
    reg_expect(REG_DECISION_CYCLES, 16'h0000);

    // Reset with a grant beat held by back-pressure
    commit_rate(7, 1024);
    ingest(ue_report(12, 7, 1000000), 1'b1);
    @(negedge core_clk);
    tready_level = 1'b0;
    expect_single_ue(12, 7, 1024, 1000000, 1);
    strobe(1, STROBE_ACCEPTED);
    wait_tvalid();
    core_cycles(30);
    core_reset();
    @(negedge core_clk);
    tready_level = 1'b1;
    wait_init();
    core_cycles(300);
    reg_expect(REG_SLOTS, 16'h0000);

    // Strobe during the initialization is an overrun
    core_reset();
    core_cycles(50);
    strobe(1, STROBE_OVERRUN);
    wait_init();
    reg_expect(REG_OVERRUNS, 16'd1);
    reg_expect(REG_SLOTS, 16'h0000);

    // Reset in mid-access: the next collect reports the error once
    reg_write(REG_RATE + 8'd3, 16'h1111);
    armed_delay      = 3.0 * RING_PERIOD + 2.0;
    armed_core_reset = 1'b1;
    reg_write(REG_RATE + 8'd3, 16'h2222);
    wait_armed();
    wait_init();
    collect(flags, data);
    if ((flags & ERROR) !== ERROR)
      fail("no error flag after a core reset in mid-access");
    collect(flags, data);
    if ((flags & ERROR) !== 4'b0000)
      fail("error flag reported twice");
    reg_expect(REG_RATE + 8'd3, 16'h0000);
    reg_write(REG_COMMIT, 16'h0001);
    ring_access(2'd0, OP_NONE, 8'h00, 16'h0000, 4'b0000, 4'b1111, "none");
    core_cycles(500);
    reg_expect(REG_COMMIT, 16'h0001);
    reg_expect(REG_RATE + 8'd3, 16'h0000);

    // Ring packet on the first ring edge after the release
    ring_spacing();
    @(posedge ring_clk);
    #1.0;
    core_reset();
    ring_first(OP_WRITE, REG_RATE + 8'd9, 16'h0999, "write on the first edge after a core reset");
    wait_init();
    reg_expect(REG_RATE + 8'd9, 16'h0000);
    reg_write(REG_RATE + 8'd9, 16'h0999);
    reg_expect(REG_RATE + 8'd9, 16'h0999);

    // Minimum-length reset alone, then a full slot
    core_reset();
    wait_init();
    commit_rate(2, 4000);
    ingest(ue_report(77, 2, 50000, 9), 1'b1);
    expect_single_ue(77, 2, 4000, 50000, 1);
    strobe(2, STROBE_ACCEPTED);
    wait_grants();
    core_cycles(1200);
    reg_expect(REG_DECISION_CYCLES, 16'(last_decision));
    reg_expect(REG_STATUS, 16'h0000);

    // Test mode changes only how the resets arrive
    @(negedge core_clk);
    test_mode = 1'b1;
    both_resets();
    wait_init();
    reg_expect(REG_SLOTS, 16'h0000);
    commit_rate(9, 300);
    for (int ue = 90; ue < 94; ue++)
      ingest(ue_report(ue, 9, 40, 1), ue == 93, ue < 93);
    expect_tied_ues(90, 4, 9, 40, 1);
    strobe(1, STROBE_ACCEPTED);
    wait_grants();
    core_cycles(1200);
    reg_expect(REG_SLOTS, 16'd1);
    reg_expect(REG_STATUS, 16'h0000);
    core_reset();
    wait_init();
    reg_expect(REG_SLOTS, 16'h0000);
    @(negedge core_clk);
    test_mode = 1'b0;
    both_resets();
    wait_init();
    reg_expect(REG_RATE + 8'd9, 16'h0000);
  endtask

  // ==========================================================================
  // Test: ring reset
  // ==========================================================================

  task automatic test_ring_reset();
    logic [3:0]  flags;
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] pending;

    power_up();

    // Odd number of accesses, then a ring reset alone
    reg_write(REG_RATE + 8'd2, 16'h1111);
    reg_write(REG_RATE + 8'd4, 16'h5555);
    reg_write(REG_COMMIT, 16'h0001);
    ring_spacing();
    ring_reset();
    ring_first(OP_WRITE, REG_RATE + 8'd2, 16'h2222, "write on the first edge after a ring reset");
    reg_expect(REG_RATE + 8'd2, 16'h1111);
    reg_expect(REG_COMMIT, 16'h0001);

    // Ring reset in mid-write: done once or not at all
    armed_delay      = 3.0 * RING_PERIOD + 5.0;
    armed_ring_reset = 1'b1;
    reg_write(REG_RATE + 8'd4, 16'hAAAA);
    wait_armed();
    reg_read(REG_RATE + 8'd4, value);
    reg_read(REG_COMMIT, pending);
    if (!((value == 16'hAAAA && pending == 16'h0000) || (value == 16'h5555 && pending == 16'h0001)))
      fail($sformatf("ring reset in mid-write left RATE %h with COMMIT %h", value, pending));
    reg_write(REG_COMMIT, 16'h0001);
    core_cycles(400);
    reg_expect(REG_COMMIT, 16'h0001);
    reg_expect(REG_RATE + 8'd4, value);

    // Ring reset in mid-read clears the holding register
    armed_delay      = 2.0 * RING_PERIOD + 5.0;
    armed_ring_reset = 1'b1;
    ring_access(2'd0, OP_READ, REG_ID, 16'h0000, SERVED, 4'b1111, "read");
    wait_armed();
    collect(flags, data);
    if (flags !== SERVED)
      fail($sformatf("collect after a ring reset left %s", flag_text(flags)));
    reg_expect(REG_ID, ID_VALUE);

    // Traffic while the ring reset is held
    commit_rate(7, 1024);
    ingest(ue_report(33, 7, 5000), 1'b1);
    expect_single_ue(33, 7, 1024, 5000, 1);
    ring_spacing();
    fork
      ring_reset(4000.0);
      begin
        ring_idle(6);
        strobe(1, STROBE_ACCEPTED);
        for (int hop = 0; hop < 4; hop++) begin
          for (int op = 0; op < 4; op++)
            ring_access(2'(hop), 2'(op), REG_RATE + 8'd7, 16'h0001, 4'b0000, 4'b1111,
                        "packet in ring reset");
        end
        wait_grants();
      end
    join
    ring_idle(8);
    reg_expect(REG_RATE + 8'd7, 16'h0400);
    reg_expect(REG_SLOTS, 16'd1);

    // Minimum-length ring reset during a decision
    core_cycles(1200);
    ingest(ue_report(34, 7, 100000), 1'b1);
    expect_single_ue(34, 7, 1024, 100000, 2);
    strobe(1, STROBE_ACCEPTED);
    core_cycles(200);
    ring_reset();
    wait_grants();
    core_cycles(1200);
    ring_idle(8);
    reg_expect(REG_SLOTS, 16'd2);
    reg_expect(REG_DECISION_CYCLES, 16'(last_decision));

    // Ring reset during ingest, then a four-pass slot
    fork
      begin
        for (int ue = 100; ue < 124; ue++)
          ingest(ue_report(ue, 7, 200, 3), ue == 123, ue < 123);
      end
      begin
        core_cycles(4);
        ring_reset();
      end
    join
    expect_tied_ues(100, 24, 7, 200, 3);
    strobe(1, STROBE_ACCEPTED);
    wait_grants();
    core_cycles(1200);
    ring_idle(8);
    reg_expect(REG_DECISION_CYCLES, 16'(last_decision));
  endtask

  // ==========================================================================
  // Test: resets across the handshake between the clocks
  // ==========================================================================

  // A core reset clears the register, so any replay would show as the value.
  task automatic core_sweep_point(input real delay, input bit must_error, input bit must_clear);
    logic [3:0]  flags;
    logic [15:0] data;
    armed_delay      = delay;
    armed_core_reset = 1'b1;
    reg_write(REG_RATE + 8'd5, 16'h1234);
    wait_armed();
    wait_init();
    collect(flags, data);
    if (must_error && (flags & ERROR) !== ERROR)
      fail($sformatf("core reset %0.2f ns after the header: no error flag", delay));
    if (must_clear && (flags & ERROR) !== 4'b0000)
      fail($sformatf("core reset %0.2f ns after the header: error flag after a finished access", delay));
    reg_expect(REG_RATE + 8'd5, 16'h0000);
    reg_expect(REG_COMMIT, 16'h0000);
  endtask

  // A ring reset leaves the core registers alone. A staging write cancels the
  // commit, so RATE and COMMIT together tell whether the write was done, and
  // a later commit that stays set shows that it was not replayed.
  task automatic ring_sweep_point(input real delay, input bit must_be_done);
    logic [15:0] value;
    logic [15:0] pending;
    reg_write(REG_RATE + 8'd5, 16'h00AA);
    reg_write(REG_COMMIT, 16'h0001);
    armed_delay      = delay;
    armed_ring_reset = 1'b1;
    reg_write(REG_RATE + 8'd5, 16'h0055);
    wait_armed();
    reg_read(REG_RATE + 8'd5, value);
    reg_read(REG_COMMIT, pending);
    if (!((value == 16'h0055 && pending == 16'h0000) || (value == 16'h00AA && pending == 16'h0001)))
      fail($sformatf("ring reset %0.2f ns after the header left RATE %h with COMMIT %h", delay, value,
                     pending));
    if (must_be_done && value != 16'h0055)
      fail($sformatf("ring reset %0.2f ns after the header lost a finished write", delay));
    reg_write(REG_COMMIT, 16'h0001);
    core_cycles(300);
    reg_expect(REG_COMMIT, 16'h0001);
    reg_expect(REG_RATE + 8'd5, value);
  endtask

  task automatic test_resets_crossing();
    logic [3:0]  flags;
    logic [15:0] data;

    power_up();

    // Both resets together in mid-traffic
    commit_rate(7, 1024);
    ingest(ue_report(60, 7, 100000), 1'b1);
    expect_single_ue(60, 7, 1024, 100000, 1);
    strobe(1, STROBE_ACCEPTED);
    core_cycles(300);
    armed_delay      = 1.5 * RING_PERIOD;
    armed_core_reset = 1'b1;
    armed_ring_reset = 1'b1;
    reg_write(REG_RATE + 8'd1, 16'h0101);
    wait (!armed_running);
    ring_first(OP_READ, REG_ID, 16'h0000, "read on the first edge after both resets");
    wait_init();
    collect(flags, data);
    if (flags !== SERVED)
      fail($sformatf("collect after both resets left %s", flag_text(flags)));
    reg_expect(REG_RATE + 8'd1, 16'h0000);
    reg_expect(REG_SLOTS, 16'h0000);

    // Core reset alone after an odd number of accesses
    reg_write(REG_RATE + 8'd6, 16'h0666);
    ring_spacing();
    core_reset();
    wait_init();
    collect(flags, data);
    if ((flags & ERROR) !== 4'b0000)
      fail("error flag after a core reset with no access running");
    reg_expect(REG_RATE + 8'd6, 16'h0000);
    reg_write(REG_RATE + 8'd6, 16'h0667);
    reg_expect(REG_RATE + 8'd6, 16'h0667);

    // Core reset swept over the handshake: every ring cycle, then every core
    // cycle of the transfer to the core and back
    for (int step = 0; step <= 13; step++)
      core_sweep_point(step * RING_PERIOD + 0.5, 1'b0, step >= 12);
    for (int step = 0; step < 100; step++)
      core_sweep_point(2.5 * RING_PERIOD + step * core_period, 1'b0, 1'b0);
    core_sweep_point(3.0 * RING_PERIOD + 2.0, 1'b1, 1'b0);

    // Ring reset swept over the handshake at two phases of each ring cycle
    for (int step = 0; step <= 13; step++) begin
      ring_sweep_point(step * RING_PERIOD + 1.0, step >= 12);
      ring_sweep_point(step * RING_PERIOD + 11.0, step >= 12);
    end

    // A slot still runs afterwards
    commit_rate(7, 1024);
    ingest(ue_report(61, 7, 700), 1'b1);
    expect_single_ue(61, 7, 1024, 700, 1);
    strobe(1, STROBE_ACCEPTED);
    wait_grants();
  endtask

  // ==========================================================================
  // Test: register ring
  // ==========================================================================

  function automatic logic [15:0] rate_pattern(input int cqi);
    return 16'(cqi * 16'h1111) ^ 16'h8421;
  endfunction

  task automatic test_ring();
    logic [3:0]  flags;
    logic [15:0] data;
    logic [15:0] first;
    logic [7:0]  address;
    logic [7:0]  status_registers [0:7];
    logic [15:0] status_values    [0:7];

    power_up();

    // Every register at every hop count
    status_registers = '{REG_ID, REG_COMMIT, REG_STATUS, REG_SLOTS, REG_OVERRUNS, REG_RTX_DROPS,
                         REG_DECISION_CYCLES, REG_RTX_LEVEL};
    status_values    = '{ID_VALUE, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0};
    for (int i = 0; i < 16; i++)
      reg_write(REG_RATE + 8'(i), rate_pattern(i));
    for (int i = 0; i < 24; i++) begin
      address = i < 8 ? status_registers[i] : REG_RATE + 8'(i - 8);
      first   = i < 8 ? status_values[i] : rate_pattern(i - 8);
      reg_expect(address, first);
      for (int hop = 1; hop < 4; hop++) begin
        ring_access(2'(hop), OP_READ, address, 16'h0000, 4'b0000, 4'b1111, "read at a hop");
        ring_access(2'(hop), OP_COLLECT, 8'h00, 16'hC0DE, 4'b0000, 4'b1111, "collect at a hop");
        ring_access(2'(hop), OP_WRITE, address, 16'hDEAD, 4'b0000, 4'b1111, "write at a hop");
      end
      collect(flags, data);
      if (flags !== (SERVED | VALID) || data !== first)
        fail($sformatf("second collect of %h gave %s data %h", address, flag_text(flags), data));
    end
    for (int i = 0; i < 16; i++)
      reg_expect(REG_RATE + 8'(i), rate_pattern(i));

    // Unlisted addresses and read-only registers
    for (int i = 0; i < 8; i++)
      if (status_registers[i] != REG_COMMIT)
        reg_write(status_registers[i], 16'hFFFF);
    reg_write(8'h08, 16'h1234);
    reg_write(8'h0F, 16'h1234);
    reg_write(8'h20, 16'h1234);
    reg_write(8'hFF, 16'h1234);
    for (int i = 0; i < 8; i++)
      reg_expect(status_registers[i], status_values[i]);
    reg_expect(8'h08, 16'h0000);
    reg_expect(8'h0F, 16'h0000);
    reg_expect(8'h20, 16'h0000);
    reg_expect(8'h9F, 16'h0000);
    reg_expect(8'hFF, 16'h0000);

    // Operation none passes at every hop count
    for (int hop = 0; hop < 4; hop++)
      ring_access(2'(hop), OP_NONE, 8'h5A, 16'hA55A, 4'b0000, 4'b1111, "none");

    // Commit, cancel by a staging write, and the load at a strobe
    reg_write(REG_COMMIT, 16'h0001);
    reg_expect(REG_COMMIT, 16'h0001);
    reg_expect(REG_STATUS, ST_COMMIT);
    reg_write(REG_RATE + 8'd3, 16'h0003);
    reg_expect(REG_COMMIT, 16'h0000);
    reg_write(REG_COMMIT, 16'h0000);
    reg_expect(REG_COMMIT, 16'h0001);
    expect_beat(end_beat(1, 0, 1));
    strobe(1, STROBE_ACCEPTED);
    wait_grants();
    core_cycles(1200);
    reg_expect(REG_COMMIT, 16'h0000);
    reg_expect(REG_SLOTS, 16'd1);

    // Back-to-back writes: the second is busy and the first stands
    ring_pair(OP_WRITE, REG_RATE + 8'd1, 16'h0101, SERVED, 0, OP_WRITE, REG_RATE + 8'd1, 16'h0202, BUSY,
              "back-to-back writes");
    reg_expect(REG_RATE + 8'd1, 16'h0101);

    // Every read or write sooner than 12 cycles after a write is busy
    for (int gap = 1; gap < 7; gap++)
      ring_pair(OP_WRITE, REG_RATE + 8'd1, 16'(16'h0110 + gap), SERVED, gap, gap[0] ? OP_READ : OP_WRITE,
                REG_RATE + 8'd2, 16'h0000, BUSY, "access 6 to 11 cycles after a write");
    reg_expect(REG_RATE + 8'd1, 16'h0116);
    reg_expect(REG_RATE + 8'd2, rate_pattern(2));

    // Spaced writes are both served
    reg_write(REG_RATE + 8'd1, 16'h0303);
    reg_write(REG_RATE + 8'd2, 16'h0404);
    reg_expect(REG_RATE + 8'd1, 16'h0303);
    reg_expect(REG_RATE + 8'd2, 16'h0404);

    // Collect before the data is back
    ring_pair(OP_READ, REG_RATE + 8'd2, 16'h0000, SERVED, 0, OP_COLLECT, 8'h00, 16'h0000, SERVED,
              "collect five cycles after a read");

    // A busy read leaves the pending read alone
    ring_pair(OP_READ, REG_RATE + 8'd1, 16'h0000, SERVED, 0, OP_READ, REG_RATE + 8'd2, 16'h0000, BUSY,
              "read behind a read");
    collect(flags, data);
    if (flags !== (SERVED | VALID) || data !== 16'h0303)
      fail($sformatf("collect after a busy read gave %s data %h", flag_text(flags), data));

    // Retransmission level and drops: pairs on five subbands, the second of
    // each pair requeued
    ingest(rtx_request(5, 3, 2, 10), 1'b0);
    ingest(rtx_request(9, 3, 1, 4), 1'b0);
    ingest(rtx_request(7, 17, 15, 2047), 1'b0);
    ingest(rtx_request(1, 18, 0, 1), 1'b0);
    ingest(rtx_request(11, 0, 3, 1), 1'b0);
    ingest(rtx_request(12, 0, 4, 2), 1'b0);
    ingest(rtx_request(13, 8, 5, 3), 1'b0);
    ingest(rtx_request(14, 8, 6, 1024), 1'b0);
    ingest(rtx_request(1, 31, 0, 1), 1'b0);
    ingest(rtx_request(15, 16, 7, 5), 1'b0);
    ingest(rtx_request(16, 16, 8, 6), 1'b0);
    ingest(rtx_request(17, 17, 9, 7), 1'b0);
    ingest(128'h0, 1'b1);
    reg_expect(REG_RTX_LEVEL, 16'd10);
    reg_expect(REG_RTX_DROPS, 16'd2);

    // Status in a decision, in the sweep and idle
    expect_beat(rtx_beat(3, 5, 2, 10));
    expect_beat(rtx_beat(17, 7, 15, 2047));
    expect_beat(rtx_beat(0, 11, 3, 1));
    expect_beat(rtx_beat(8, 13, 5, 3));
    expect_beat(rtx_beat(16, 15, 7, 5));
    expect_beat(end_beat(2, 5, 1));
    ring_spacing();
    strobe(1, STROBE_ACCEPTED);
    reg_expect(REG_STATUS, ST_DECISION);
    wait_grants();
    reg_expect(REG_STATUS, ST_SWEEP);
    core_cycles(1200);
    reg_expect(REG_STATUS, 16'h0000);
    reg_expect(REG_DECISION_CYCLES, 16'(last_decision));
    reg_expect(REG_RTX_LEVEL, 16'd5);
    expect_beat(rtx_beat(3, 9, 1, 4));
    expect_beat(rtx_beat(0, 12, 4, 2));
    expect_beat(rtx_beat(8, 14, 6, 1024));
    expect_beat(rtx_beat(16, 16, 8, 6));
    expect_beat(rtx_beat(17, 17, 9, 7));
    expect_beat(end_beat(3, 5, 1));
    strobe(1, STROBE_ACCEPTED);
    wait_grants();
    core_cycles(1200);
    reg_expect(REG_RTX_LEVEL, 16'd0);
    reg_expect(REG_SLOTS, 16'd3);

    // Retransmission service held up by back-pressure
    for (int i = 0; i < 10; i++)
      ingest(rtx_request(30 + i, (i / 4) * 8 + i % 4, i, 100 + i), i == 9);
    for (int i = 0; i < 10; i++)
      expect_beat(rtx_beat((i / 4) * 8 + i % 4, 30 + i, i, 100 + i));
    expect_beat(end_beat(4, 10, 1));
    @(negedge core_clk);
    tready_level = 1'b0;
    strobe(1, STROBE_ACCEPTED);
    core_cycles(3000);
    @(negedge core_clk);
    tready_level = 1'b1;
    wait_grants();
    core_cycles(1200);

    // Status in the initialization
    ring_spacing();
    @(posedge ring_clk);
    #1.0;
    core_reset();
    ring_idle(5);
    reg_expect(REG_STATUS, ST_INIT);
    wait_init();
    collect(flags, data);
    if ((flags & ERROR) !== 4'b0000)
      fail("error flag after a core reset with no access running");
    reg_expect(REG_STATUS, 16'h0000);
  endtask

  // ==========================================================================
  // Test: strobe chain, slot boundaries and slot content
  // ==========================================================================

  task automatic test_slots();
    int slot;
    int lengths [0:2];

    power_up();
    reg_expect(REG_SLOTS, 16'h0000);

    // Strobes of 1 to 64 cycles count once each
    lengths = '{1, 7, 64};
    slot    = 0;
    for (int i = 0; i < 3; i++) begin
      slot++;
      expect_beat(end_beat(slot, 0, 1));
      strobe(lengths[i], STROBE_ACCEPTED);
      wait_grants();
      core_cycles(1200);
    end
    reg_expect(REG_SLOTS, 16'(slot));
    reg_expect(REG_DECISION_CYCLES, 16'(last_decision));

    // Overrun during a decision and during the sweep
    slot++;
    expect_beat(end_beat(slot, 0, 1));
    strobe(1, STROBE_ACCEPTED);
    core_cycles(200);
    strobe(2, STROBE_OVERRUN);
    wait_grants();
    core_cycles(20);
    strobe(1, STROBE_OVERRUN);
    core_cycles(1200);
    reg_expect(REG_OVERRUNS, 16'd2);
    reg_expect(REG_SLOTS, 16'(slot));

    // An overrun drops the reports taken so far
    commit_rate(7, 1024);
    slot++;
    expect_beat(end_beat(slot, 0, 1));
    strobe(1, STROBE_ACCEPTED);
    core_cycles(10);
    ingest(ue_report(20, 7, 5000), 1'b0);
    wait_grants();
    core_cycles(20);
    strobe(1, STROBE_OVERRUN);
    core_cycles(10);
    ingest(ue_report(21, 7, 5000), 1'b1);
    core_cycles(1200);
    slot++;
    expect_single_ue(21, 7, 1024, 5000, slot);
    strobe(1, STROBE_ACCEPTED);
    wait_grants();
    core_cycles(1200);

    // A report after tlast waits for the strobe and goes to the next slot
    ingest(ue_report(30, 7, 2000), 1'b1);
    fork
      ingest(ue_report(31, 7, 3000), 1'b1);
      begin
        core_cycles(100);
        slot++;
        expect_single_ue(30, 7, 1024, 2000, slot);
        strobe(1, STROBE_ACCEPTED);
      end
    join
    wait_grants();
    core_cycles(1200);
    slot++;
    expect_single_ue(31, 7, 1024, 3000, slot);
    strobe(1, STROBE_ACCEPTED);

    // An overrun ends the hold and drops the held slot
    core_cycles(10);
    ingest(ue_report(32, 7, 2000), 1'b1);
    fork
      ingest(ue_report(33, 7, 4000), 1'b1);
      begin
        wait_grants();
        core_cycles(20);
        strobe(1, STROBE_OVERRUN);
      end
    join
    core_cycles(1200);
    slot++;
    expect_single_ue(33, 7, 1024, 4000, slot);
    strobe(1, STROBE_ACCEPTED);
    wait_grants();
    core_cycles(1200);
    reg_expect(REG_OVERRUNS, 16'd4);
    reg_expect(REG_SLOTS, 16'(slot));

    // A decision held by back-pressure beyond the counter's range
    @(negedge core_clk);
    tready_level = 1'b0;
    ingest(ue_report(34, 7, 4000, 2), 1'b1);
    slot++;
    expect_single_ue(34, 7, 1024, 4000, slot);
    strobe(1, STROBE_ACCEPTED);
    core_cycles(66000);
    reg_expect(REG_STATUS, ST_DECISION);
    @(negedge core_clk);
    tready_level = 1'b1;
    wait_grants();
    core_cycles(1200);
    if (last_decision <= 65535)
      fail("back-pressure too short to reach the limit of DECISION_CYCLES");
    reg_expect(REG_DECISION_CYCLES, 16'hFFFF);

    // Strobes in a held reset pass and are not counted
    fork
      core_reset(1500.0);
      begin
        core_cycles(10);
        repeat (1200) begin
          @(negedge core_clk);
          strobe_kind = STROBE_FREE;
          strobe_in   = 1'($urandom);
        end
        strobe_in = 1'b0;
      end
    join
    wait_init();
    reg_expect(REG_OVERRUNS, 16'h0000);
    reg_expect(REG_SLOTS, 16'h0000);
    slot = 0;
    commit_rate(7, 1024);

    // Candidate 2 on every subband: UE 200 leads all of them on ties and
    // drains on subband 0
    ingest(ue_report(200, 7, 100), 1'b0, 1'b1);
    for (int s = 0; s < 18; s++)
      ingest(ue_report_on(201 + s, s, 7, 1000), s == 17, s < 17);
    expect_beat(grant_beat(0, 200, 7, 1, 100));
    for (int s = 1; s < 18; s++)
      expect_beat(grant_beat(s, 201 + s, 7, 1, s < 17 ? 256 : 16));
    slot++;
    expect_beat(end_beat(slot, 18, 1));
    strobe(1, STROBE_ACCEPTED);
    wait_grants();
    core_cycles(1200);

    // Served bytes raise the throughput of the winners, so the lead on each
    // subband passes from P to Q and back. P earns 4 x 256 = 1,024 and then
    // decays to 1,008, Q earns 4 x 253 = 1,012. Both fall in one step of the
    // reciprocal table, so P wins the third slot on the tie, and any loss in
    // Q's served bytes hands the subband to Q. On subband 17 the grants are
    // 16 bytes, for 63 against 64.
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 18; s++) begin
        ingest(ue_report_on(150 + s, s, 7, 100000), 1'b0, 1'b1);
        ingest(ue_report_on(171 + s, s, 7, round == 1 ? 253 : 100000), s == 17, s < 17);
      end
      slot++;
      if (round == 2)
        expect_beat(grant_beat(17, 167, 7, 1, 16));
      for (int s = 0; s < (round == 2 ? 17 : 18); s++)
        expect_beat(grant_beat(s, (round == 1 ? 171 : 150) + s, 7, 1, s == 17 ? 16 : (round == 1 ? 253 : 256)));
      expect_beat(end_beat(slot, 18, 1));
      strobe(1, STROBE_ACCEPTED);
      wait_grants();
      core_cycles(1200);
    end

    // One subband alone to rank, for each subband
    for (int s = 0; s < 18; s++) begin
      ingest(ue_report_on(230 + s, s, 7, 50), 1'b1);
      slot++;
      expect_beat(grant_beat(s, 230 + s, 7, 1, s < 17 ? 50 : 16));
      expect_beat(end_beat(slot, 1, 2));
      strobe(1, STROBE_ACCEPTED);
      wait_grants();
      core_cycles(1200);
    end

    // Throughputs one reciprocal-table step apart: on subbands 0 and 2 to 6
    // the lower UE starts 2^b/64 above the higher one, which must win. On
    // subband 1 the winner sits just below a power of two and ranks last.
    for (int b = 0; b < 6; b++) begin
      ingest(ue_report_on(100 + b, b == 0 ? 0 : b + 1, 7, 100000, 64 + (1 << b)), 1'b0, 1'b1);
      ingest(ue_report_on(110 + b, b == 0 ? 0 : b + 1, 7, 100000, 64), 1'b0, 1'b1);
    end
    ingest(ue_report_on(106, 1, 7, 100000, 128), 1'b0, 1'b1);
    ingest(ue_report_on(116, 1, 7, 100000, 127), 1'b1);
    for (int b = 0; b < 6; b++)
      expect_beat(grant_beat(b == 0 ? 0 : b + 1, 110 + b, 7, 1, 256));
    expect_beat(grant_beat(1, 116, 7, 1, 256));
    slot++;
    expect_beat(end_beat(slot, 7, 2));
    strobe(1, STROBE_ACCEPTED);
    wait_grants();
    core_cycles(1200);
    reg_expect(REG_SLOTS, 16'(slot));

    // A report accepted in the cycle before the strobe belongs to its slot
    slot++;
    ingest(ue_report(40, 7, 1500), 1'b0);
    expect_single_ue(40, 7, 1024, 1500, slot);
    strobe(1, STROBE_ACCEPTED);
    core_cycles(10);
    ingest(ue_report(41, 7, 2500), 1'b1);
    wait_grants();
    core_cycles(1200);
    slot++;
    expect_single_ue(41, 7, 1024, 2500, slot);
    strobe(1, STROBE_ACCEPTED);
    wait_grants();
    core_cycles(1200);
    reg_expect(REG_SLOTS, 16'(slot));
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    string case_name;
    string test_name;
    real   watchdog_ns;

    $timeformat(-9, 3, " ns", 12);
    case_name = "";
    test_name = "";
    if ($value$plusargs("case=%s", case_name)) begin
      run_name     = {"case=", case_name};
      workload_run = case_name == "workload";
      watchdog_ns  = 3.0e6;
    end else if ($value$plusargs("test=%s", test_name)) begin
      run_name    = {"test=", test_name};
      watchdog_ns = 2.0e6;
    end else begin
      fail("no +case= or +test= given");
    end

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running", run_name));
      end
    join_none

    if (case_name != "") begin
      run_case(case_name);
    end else begin
      case (test_name)
        "core_reset":      test_core_reset();
        "ring_reset":      test_ring_reset();
        "resets_crossing": test_resets_crossing();
        "ring":            test_ring();
        "slots":           test_slots();
        default:           fail({"unknown test ", test_name});
      endcase
      wait_grants();
      if (decision_starts.size() != 0)
        fail("accepted strobe without an end-of-slot beat");
    end

    $display("%s: %0d decisions, longest %0d cycles with %0d passes and %0d reports", run_name, decisions,
             longest_decision, longest_passes, longest_reports);
    if (workload_run)
      $display("FIGURE decision_cycles %0d", longest_decision);
    $display("BENCH PASS");
    $finish;
  end

endmodule
