// ----------------------------------------------------------------------------
// enfield_dls.sv
// Enfield-DLS downlink MAC scheduler macro
// ----------------------------------------------------------------------------

module enfield_dls #(
  parameter int LANES = 9
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // Report ingest, north
  input  logic [127:0] ingest_tdata,
  input  logic         ingest_tvalid,
  input  logic         ingest_tlast,
  output logic         ingest_tready,

  // Grant stream, south
  output logic [63:0]  grant_tdata,
  output logic         grant_tvalid,
  output logic         grant_tlast,
  input  logic         grant_tready,

  // Slot strobe, west in and east out
  input  logic         strobe_in,
  output logic         strobe_out,

  // Register ring, west in and east out
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // The chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int PHASES   = 18 / LANES;
  localparam int SUBBANDS = 18;

  always_comb begin
    scan_out = '0;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset;
  logic ring_reset;

  dls_reset_sync u_core_rst (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset)
  );

  dls_reset_sync u_ring_rst (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .reset       (ring_reset)
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // Slot control
  logic                     ingest_freeze;
  logic                     ingest_idle;
  logic                     thr_idle;
  logic                     hold_release;
  logic                     bank;
  logic                     swap;
  logic                     table_load;
  logic                     slot_event;
  logic                     overrun_event;
  logic                     decision_busy;
  logic                     init_busy;
  logic                     sweep_busy;
  logic [15:0]              slot_count;
  logic                     decision_done;
  logic [15:0]              decision_cycles;
  logic                     pass_start;
  logic                     pass_clear;
  logic                     pass_done;
  logic [255:0]             drained;
  logic                     metric_read;
  logic [7:0]               ue_addr;
  logic                     buffer_lookup;
  logic [7:0]               buffer_lookup_ue;
  logic                     bsr_read;
  logic [7:0]               bsr_addr;
  logic [23:0]              buffer_word;
  logic                     lane_valid;
  logic [1:0]               lane_phase;
  logic [7:0]               lane_ue;
  logic [LANES*4-1:0]       lane_cqi;
  logic                     lane_elig;

  // Ingest
  logic                     record_write;
  logic [7:0]               record_ue;
  logic [71:0]              record_cqi;
  logic [23:0]              record_buffer;
  logic                     update_valid;
  logic                     update_reset;
  logic [3:0]               update_weight;
  logic [14:0]              update_initial;
  logic                     update_ready;
  logic                     push_valid;
  logic [27:0]              push_entry;
  logic                     push_ready;

  // Throughput and reciprocal
  logic                     sweep_start;
  logic [7:0]               sweep_ue;
  logic [18:0]              sweep_served;
  logic [35:0]              active_word;
  logic [15:0]              recip_mant;
  logic [5:0]               recip_exp;

  // Lanes and sequencer
  logic [319:0]             staged_table;
  logic                     commit_pending;
  logic [LANES-1:0][PHASES*42-1:0] lane_cand1;
  logic [SUBBANDS*42-1:0]   cand1;
  logic [SUBBANDS*13-1:0]   cand2;
  logic                     grant_valid;
  logic                     grant_last;
  logic [63:0]              grant_data;
  logic                     grant_ready;
  logic                     rtx_drop_event;
  logic [6:0]               rtx_level;

  // Ring handshake
  logic                     ring_req;
  logic                     ring_write;
  logic [7:0]               ring_addr;
  logic [15:0]              ring_wdata;
  logic                     core_ack;
  logic [15:0]              core_rdata;

  // The sequencer needs no metric of candidate 2, and only lane 0's copy
  // of the rate table. The top bits of the SRAM words are written zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][319:0]         lane_table;
  logic [LANES-1:0][PHASES*42-1:0] lane_cand2;
  logic [1:0][127:0]               cqi_rdata;
  logic [1:0][31:0]                bsr_rdata;
  logic [1:0][63:0]                thr_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // SRAM ports
  logic [1:0]               cqi_ce;
  logic [1:0]               cqi_we;
  logic [1:0][7:0]          cqi_addr;
  logic [127:0]             cqi_wdata;
  logic [1:0]               bsr_ce;
  logic [1:0]               bsr_we;
  logic [1:0][7:0]          bsr_addr_bank;
  logic [31:0]              bsr_wdata;
  logic [1:0]               thr_ce;
  logic [1:0]               thr_we;
  logic [7:0]               thr_addr0;
  logic [7:0]               thr_addr1;
  logic [35:0]              thr_wdata;
  logic                     rtx_ce;
  logic                     rtx_we;
  logic [5:0]               rtx_addr;
  logic [27:0]              rtx_wdata;
  logic [27:0]              rtx_rdata;

  // ==========================================================================
  // Slot control and ingest
  // ==========================================================================

  dls_slot_ctrl #(
    .LANES  (LANES),
    .PHASES (PHASES)
  ) u_slot_ctrl (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .strobe_in        (strobe_in),
    .strobe_out       (strobe_out),
    .ingest_freeze    (ingest_freeze),
    .ingest_idle      (ingest_idle),
    .thr_idle         (thr_idle),
    .hold_release     (hold_release),
    .report_set       (record_write),
    .report_ue        (record_ue),
    .bank             (bank),
    .swap             (swap),
    .table_load       (table_load),
    .commit_pending   (commit_pending),
    .slot_event       (slot_event),
    .overrun_event    (overrun_event),
    .decision_busy    (decision_busy),
    .init_busy        (init_busy),
    .sweep_busy       (sweep_busy),
    .slot_count       (slot_count),
    .grant_tvalid     (grant_tvalid),
    .grant_tlast      (grant_tlast),
    .grant_tready     (grant_tready),
    .decision_done    (decision_done),
    .decision_cycles  (decision_cycles),
    .pass_start       (pass_start),
    .pass_clear       (pass_clear),
    .pass_done        (pass_done),
    .drained          (drained),
    .metric_read      (metric_read),
    .ue_addr          (ue_addr),
    .buffer_lookup    (buffer_lookup),
    .buffer_lookup_ue (buffer_lookup_ue),
    .bsr_read         (bsr_read),
    .bsr_addr         (bsr_addr),
    .cqi_rdata0       (cqi_rdata[0][71:0]),
    .cqi_rdata1       (cqi_rdata[1][71:0]),
    .bsr_rdata0       (bsr_rdata[0][23:0]),
    .bsr_rdata1       (bsr_rdata[1][23:0]),
    .buffer_word      (buffer_word),
    .lane_valid       (lane_valid),
    .lane_phase       (lane_phase),
    .lane_ue          (lane_ue),
    .lane_cqi         (lane_cqi),
    .lane_elig        (lane_elig)
  );

  dls_ingest u_ingest (
    .clk            (core_clk),
    .reset          (core_reset),
    .ingest_tdata   (ingest_tdata),
    .ingest_tvalid  (ingest_tvalid),
    .ingest_tlast   (ingest_tlast),
    .ingest_tready  (ingest_tready),
    .init_busy      (init_busy),
    .freeze         (ingest_freeze),
    .hold_release   (hold_release),
    .ingest_idle    (ingest_idle),
    .record_write   (record_write),
    .record_ue      (record_ue),
    .record_cqi     (record_cqi),
    .record_buffer  (record_buffer),
    .update_valid   (update_valid),
    .update_reset   (update_reset),
    .update_weight  (update_weight),
    .update_initial (update_initial),
    .update_ready   (update_ready),
    .push_valid     (push_valid),
    .push_entry     (push_entry),
    .push_ready     (push_ready)
  );

  // ==========================================================================
  // Throughput banks and reciprocal
  // ==========================================================================

  dls_thr_update u_thr_update (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .bank           (bank),
    .init_busy      (init_busy),
    .metric_read    (metric_read),
    .ue_addr        (ue_addr),
    .swap           (swap),
    .thr_idle       (thr_idle),
    .update_valid   (update_valid),
    .update_ue      (record_ue),
    .update_reset   (update_reset),
    .update_weight  (update_weight),
    .update_initial (update_initial),
    .update_ready   (update_ready),
    .sweep_start    (sweep_start),
    .sweep_busy     (sweep_busy),
    .sweep_ue       (sweep_ue),
    .sweep_served   (sweep_served),
    .active_word    (active_word),
    .thr_ce         (thr_ce),
    .thr_we         (thr_we),
    .thr_addr0      (thr_addr0),
    .thr_addr1      (thr_addr1),
    .thr_wdata      (thr_wdata),
    .thr_rdata0     (thr_rdata[0][35:0]),
    .thr_rdata1     (thr_rdata[1][35:0])
  );

  dls_recip u_recip (
    .clk      (core_clk),
    .thr      (active_word[31:0]),
    .weight   (active_word[35:32]),
    .mant     (recip_mant),
    .exponent (recip_exp)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Lane l takes subband p * LANES + l in phase p
  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    dls_lane #(
      .PHASES (PHASES)
    ) u_tile (
      .clk        (core_clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .table_load (table_load),
      .table_in   (staged_table),
      .table_out  (lane_table[lane]),
      .pass_clear (pass_clear),
      .in_valid   (lane_valid),
      .in_phase   (lane_phase),
      .in_ue      (lane_ue),
      .in_cqi     (lane_cqi[4*lane +: 4]),
      .in_elig    (lane_elig),
      .recip_mant (recip_mant),
      .recip_exp  (recip_exp),
      .cand1      (lane_cand1[lane]),
      .cand2      (lane_cand2[lane])
    );
  end

  // Candidate lists by subband
  always_comb begin
    for (int p = 0; p < PHASES; p++) begin
      for (int l = 0; l < LANES; l++) begin
        cand1[42*(p*LANES+l) +: 42] = lane_cand1[l][42*p +: 42];
        cand2[13*(p*LANES+l) +: 13] = {lane_cand2[l][42*p+41], lane_cand2[l][42*p +: 12]};
      end
    end
  end

  // ==========================================================================
  // Sequencer and grant output
  // ==========================================================================

  dls_sequencer u_sequencer (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .swap             (swap),
    .slot_count       (slot_count),
    .pass_done        (pass_done),
    .pass_start       (pass_start),
    .cand1            (cand1),
    .cand2            (cand2),
    .rate_table       (lane_table[0]),
    .drained          (drained),
    .buffer_lookup    (buffer_lookup),
    .buffer_lookup_ue (buffer_lookup_ue),
    .buffer_word      (buffer_word),
    .grant_valid      (grant_valid),
    .grant_last       (grant_last),
    .grant_data       (grant_data),
    .grant_ready      (grant_ready),
    .sweep_start      (sweep_start),
    .sweep_ue         (sweep_ue),
    .sweep_served     (sweep_served),
    .push_valid       (push_valid),
    .push_entry       (push_entry),
    .push_ready       (push_ready),
    .rtx_drop_event   (rtx_drop_event),
    .rtx_level        (rtx_level),
    .rtx_ce           (rtx_ce),
    .rtx_we           (rtx_we),
    .rtx_addr         (rtx_addr),
    .rtx_wdata        (rtx_wdata),
    .rtx_rdata        (rtx_rdata)
  );

  dls_grant u_grant (
    .clk          (core_clk),
    .reset        (core_reset),
    .in_valid     (grant_valid),
    .in_last      (grant_last),
    .in_data      (grant_data),
    .in_ready     (grant_ready),
    .grant_tvalid (grant_tvalid),
    .grant_tlast  (grant_tlast),
    .grant_tdata  (grant_tdata),
    .grant_tready (grant_tready)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  dls_ring_node u_ring_node (
    .clk        (ring_clk),
    .reset      (ring_reset),
    .core_reset (core_reset),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .ring_req   (ring_req),
    .ring_write (ring_write),
    .ring_addr  (ring_addr),
    .ring_wdata (ring_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  dls_regs u_regs (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .ring_req        (ring_req),
    .ring_write      (ring_write),
    .ring_addr       (ring_addr),
    .ring_wdata      (ring_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .staged_table    (staged_table),
    .commit_pending  (commit_pending),
    .table_load      (table_load),
    .decision_busy   (decision_busy),
    .sweep_busy      (sweep_busy),
    .init_busy       (init_busy),
    .slot_event      (slot_event),
    .overrun_event   (overrun_event),
    .rtx_drop_event  (rtx_drop_event),
    .decision_done   (decision_done),
    .decision_cycles (decision_cycles),
    .rtx_level       (rtx_level)
  );

  // ==========================================================================
  // SRAM banks
  // ==========================================================================

  // The active bank of each pair is read, the shadow bank written by ingest
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cqi_ce[b]        = (bank == 1'(b)) ? metric_read : record_write;
      cqi_we[b]        = (bank != 1'(b)) & record_write;
      cqi_addr[b]      = (bank == 1'(b)) ? ue_addr : record_ue;
      bsr_ce[b]        = (bank == 1'(b)) ? bsr_read : record_write;
      bsr_we[b]        = (bank != 1'(b)) & record_write;
      bsr_addr_bank[b] = (bank == 1'(b)) ? bsr_addr : record_ue;
    end
    cqi_wdata = {56'd0, record_cqi};
    bsr_wdata = {8'd0, record_buffer};
  end

  dls_sram #(.WORDS(256), .BITS(128)) u_cqi_mem0 (
    .clk   (core_clk),
    .ce    (cqi_ce[0]),
    .we    (cqi_we[0]),
    .addr  (cqi_addr[0]),
    .wdata (cqi_wdata),
    .rdata (cqi_rdata[0])
  );

  dls_sram #(.WORDS(256), .BITS(128)) u_cqi_mem1 (
    .clk   (core_clk),
    .ce    (cqi_ce[1]),
    .we    (cqi_we[1]),
    .addr  (cqi_addr[1]),
    .wdata (cqi_wdata),
    .rdata (cqi_rdata[1])
  );

  dls_sram #(.WORDS(256), .BITS(64)) u_thr_mem0 (
    .clk   (core_clk),
    .ce    (thr_ce[0]),
    .we    (thr_we[0]),
    .addr  (thr_addr0),
    .wdata ({28'd0, thr_wdata}),
    .rdata (thr_rdata[0])
  );

  dls_sram #(.WORDS(256), .BITS(64)) u_thr_mem1 (
    .clk   (core_clk),
    .ce    (thr_ce[1]),
    .we    (thr_we[1]),
    .addr  (thr_addr1),
    .wdata ({28'd0, thr_wdata}),
    .rdata (thr_rdata[1])
  );

  dls_sram #(.WORDS(256), .BITS(32)) u_bsr_mem0 (
    .clk   (core_clk),
    .ce    (bsr_ce[0]),
    .we    (bsr_we[0]),
    .addr  (bsr_addr_bank[0]),
    .wdata (bsr_wdata),
    .rdata (bsr_rdata[0])
  );

  dls_sram #(.WORDS(256), .BITS(32)) u_bsr_mem1 (
    .clk   (core_clk),
    .ce    (bsr_ce[1]),
    .we    (bsr_we[1]),
    .addr  (bsr_addr_bank[1]),
    .wdata (bsr_wdata),
    .rdata (bsr_rdata[1])
  );

  dls_sram #(.WORDS(64), .BITS(28)) u_rtx_mem (
    .clk   (core_clk),
    .ce    (rtx_ce),
    .we    (rtx_we),
    .addr  (rtx_addr),
    .wdata (rtx_wdata),
    .rdata (rtx_rdata)
  );

endmodule
