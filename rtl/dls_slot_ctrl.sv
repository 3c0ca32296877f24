// ----------------------------------------------------------------------------
// dls_slot_ctrl.sv
// Strobe, bank swap, passes and metric pipeline head
// ----------------------------------------------------------------------------

module dls_slot_ctrl #(
  parameter int LANES  = 6,
  parameter int PHASES = 18 / LANES
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // Slot strobe
  input  logic               strobe_in,
  output logic               strobe_out,

  // Ingest handover
  output logic               ingest_freeze,
  input  logic               ingest_idle,
  input  logic               thr_idle,
  output logic               hold_release,
  input  logic               report_set,
  input  logic [7:0]         report_ue,

  // Decision
  output logic               bank,
  output logic               swap,
  output logic               table_load,
  input  logic               commit_pending,
  output logic               slot_event,
  output logic               overrun_event,
  output logic               decision_busy,
  output logic               init_busy,
  input  logic               sweep_busy,
  output logic [15:0]        slot_count,
  input  logic               grant_tvalid,
  input  logic               grant_tlast,
  input  logic               grant_tready,
  output logic               decision_done,
  output logic [15:0]        decision_cycles,

  // Passes
  input  logic               pass_start,
  output logic               pass_clear,
  output logic               pass_done,
  input  logic [255:0]       drained,

  // Active bank reads
  output logic               metric_read,
  output logic [7:0]         ue_addr,
  input  logic               buffer_lookup,
  input  logic [7:0]         buffer_lookup_ue,
  output logic               bsr_read,
  output logic [7:0]         bsr_addr,
  input  logic [71:0]        cqi_rdata0,
  input  logic [71:0]        cqi_rdata1,
  input  logic [23:0]        bsr_rdata0,
  input  logic [23:0]        bsr_rdata1,
  output logic [23:0]        buffer_word,

  // Lane broadcast, stage 4
  output logic               lane_valid,
  output logic [1:0]         lane_phase,
  output logic [7:0]         lane_ue,
  output logic [LANES*4-1:0] lane_cqi,
  output logic               lane_elig
);

  // ==========================================================================
  // Strobe register and events
  // ==========================================================================

  logic strobe_reg;
  logic strobe_prev;
  logic strobe_edge;
  logic idle;
  logic accept;
  logic overrun;
  logic swap_pending;
  logic overrun_pending;
  logic overrun_clear;

  // Neither flop is reset, so strobe_out keeps following strobe_in
  always_ff @(posedge clk) begin
    strobe_reg  <= strobe_in;
    strobe_prev <= strobe_reg;
  end

  always_comb begin
    strobe_out    = strobe_reg;
    strobe_edge   = strobe_reg & !strobe_prev;
    idle          = !decision_busy & !sweep_busy & !init_busy;
    accept        = strobe_edge & idle;
    overrun       = strobe_edge & !idle;
    slot_event    = accept;
    overrun_event = overrun;
    table_load    = accept & commit_pending;
  end

  // --------------------------------------------------------------------------
  // Swap and overrun handover
  // --------------------------------------------------------------------------

  // Both wait until every record already taken at the port has been
  // written, so the slot of each record is decided by its acceptance
  // alone. An overrun that finds a swap pending needs no clear: ingest
  // is frozen and the swap leaves the shadow map empty.
  always_comb begin
    overrun_clear = overrun_pending & ingest_idle;
    swap          = swap_pending & !overrun_pending & ingest_idle & thr_idle;
    hold_release  = swap | overrun_clear;
    ingest_freeze = strobe_edge | swap_pending | overrun_pending;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_pending    <= 1'b0;
      overrun_pending <= 1'b0;
    end else begin
      swap_pending    <= accept | (swap_pending & !swap);
      overrun_pending <= (overrun & !swap_pending) | (overrun_pending & !ingest_idle);
    end
  end

  // Bank select and slot count
  always_ff @(posedge clk) begin
    if (reset) begin
      bank       <= 1'b0;
      slot_count <= '0;
    end else begin
      if (swap) begin
        bank <= !bank;
      end
      if (accept) begin
        slot_count <= slot_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision length
  // --------------------------------------------------------------------------

  logic        end_accepted;
  logic [15:0] cycle_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      end_accepted  <= 1'b0;
      decision_busy <= 1'b0;
    end else begin
      end_accepted  <= grant_tvalid & grant_tlast & grant_tready;
      decision_busy <= accept | (decision_busy & !end_accepted);
    end
  end

  // The count is 1 at the edge after the one that takes the strobe
  always_ff @(posedge clk) begin
    if (accept) begin
      cycle_count <= 16'd1;
    end else if (decision_busy & !end_accepted & (cycle_count != 16'hFFFF)) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  always_comb begin
    decision_done   = end_accepted;
    decision_cycles = cycle_count;
  end

  // ==========================================================================
  // Reported maps
  // ==========================================================================

  logic         shadow_clk;
  logic         active_clk;
  logic [255:0] shadow_map;
  logic [255:0] active_map;

  dls_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (report_set | swap | overrun_clear | reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset | swap | overrun_clear) begin
      shadow_map <= '0;
    end else begin
      shadow_map[report_ue] <= 1'b1;
    end
  end

  dls_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap | reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset) begin
      active_map <= '0;
    end else begin
      active_map <= shadow_map;
    end
  end

  // ==========================================================================
  // Initialization and pass sequencing
  // ==========================================================================

  logic       pass_run;
  logic [1:0] phase;
  logic [7:0] ue_count;
  logic       pass_begin;
  logic       ue_last;
  logic       pass_last;

  // The UE counter clears the throughput banks after reset, then walks
  // the UEs of every pass. It wraps to zero after both.
  always_comb begin
    pass_begin  = swap | pass_start;
    ue_last     = phase == 2'(PHASES - 1);
    pass_last   = pass_run & ue_last & (ue_count == 8'hFF);
    metric_read = pass_run & (phase == 2'd0);
    ue_addr     = ue_count;
    bsr_read    = metric_read | buffer_lookup;
    bsr_addr    = pass_run ? ue_count : buffer_lookup_ue;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      init_busy  <= 1'b1;
      pass_run   <= 1'b0;
      pass_clear <= 1'b0;
      phase      <= '0;
      ue_count   <= '0;
    end else begin
      pass_clear <= pass_begin;
      if (init_busy) begin
        ue_count  <= ue_count + 8'd1;
        init_busy <= ue_count != 8'hFF;
      end else if (pass_run) begin
        phase <= ue_last ? 2'd0 : phase + 2'd1;
        if (ue_last) begin
          ue_count <= ue_count + 8'd1;
        end
        pass_run <= !pass_last;
      end else if (pass_begin) begin
        pass_run <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Metric pipeline, stages 1 to 4
  // ==========================================================================

  // Later pipeline flags need no reset: the stage-0 counters are held in
  // reset far longer than the pipeline takes to flush.

  // Stage 1: SRAM access, reported and drained bits. The 256-way lookup
  // is split over stages 0 and 1 by the UE's upper and lower four bits.
  logic [255:0] usable_map;
  logic [15:0]  usable_group;
  logic         s1_valid;
  logic [1:0]   s1_phase;
  logic [7:0]   s1_ue;
  logic         s1_last;
  logic         s1_lookup;
  logic         s1_read;

  always_comb begin
    usable_map = active_map & ~drained;
  end

  always_ff @(posedge clk) begin
    s1_valid     <= pass_run;
    s1_phase     <= phase;
    s1_ue        <= ue_count;
    s1_last      <= pass_last;
    s1_lookup    <= buffer_lookup;
    usable_group <= usable_map[16*ue_count[7:4] +: 16];
  end

  always_comb begin
    s1_read = s1_valid & (s1_phase == 2'd0);
  end

  // Stage 2: read registers behind the bank multiplexer
  logic        s2_valid;
  logic [1:0]  s2_phase;
  logic [7:0]  s2_ue;
  logic        s2_last;
  logic [71:0] cqi_word;
  logic        s2_usable;

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
    s2_phase <= s1_phase;
    s2_ue    <= s1_ue;
    s2_last  <= s1_last;
    if (s1_read) begin
      cqi_word  <= bank ? cqi_rdata1 : cqi_rdata0;
      s2_usable <= usable_group[s1_ue[3:0]];
    end
    if (s1_read | s1_lookup) begin
      buffer_word <= bank ? bsr_rdata1 : bsr_rdata0;
    end
  end

  // Stage 3: CQIs of this phase's subbands, eligibility
  logic [LANES*4-1:0] phase_cqi;
  logic               s3_valid;
  logic [1:0]         s3_phase;
  logic [7:0]         s3_ue;
  logic               s3_last;
  logic [LANES*4-1:0] s3_cqi;
  logic               s3_elig;

  always_comb begin
    phase_cqi = '0;
    for (int p = 0; p < PHASES; p++) begin
      if (s2_phase == 2'(p)) begin
        phase_cqi = cqi_word[4*LANES*p +: 4*LANES];
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_valid <= s2_valid;
    s3_phase <= s2_phase;
    s3_ue    <= s2_ue;
    s3_last  <= s2_last;
    s3_cqi   <= phase_cqi;
    s3_elig  <= s2_usable & (buffer_word != 24'd0);
  end

  // Stage 4: registered broadcast to the lanes
  logic s4_last;

  always_ff @(posedge clk) begin
    lane_valid <= s3_valid;
    lane_phase <= s3_phase;
    lane_ue    <= s3_ue;
    lane_cqi   <= s3_cqi;
    lane_elig  <= s3_elig;
    s4_last    <= s3_last;
  end

  // --------------------------------------------------------------------------
  // Pass end
  // --------------------------------------------------------------------------

  // The lanes multiply in stages 5 and 6 and update the lists at the edge
  // that ends stage 7, so the lists are final when pass_done is high.
  logic [2:0] last_delay;

  always_ff @(posedge clk) begin
    last_delay <= {last_delay[1:0], s4_last};
    pass_done  <= last_delay[2];
  end

endmodule
