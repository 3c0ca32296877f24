// ----------------------------------------------------------------------------
// sequencer_miter.sv
// Two sequencers fed rate tables that differ as the staging copy may
// ----------------------------------------------------------------------------

module sequencer_miter (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            swap,
  input  logic [15:0]     slot_count,
  input  logic            pass_done,
  input  logic [755:0]    cand1,
  input  logic [233:0]    cand2,
  input  logic [319:0]    rate_table,
  input  logic [23:0]     buffer_word,
  input  logic            grant_ready,
  input  logic [7:0]      sweep_ue,
  input  logic            push_valid,
  input  logic [27:0]     push_entry,
  input  logic [27:0]     rtx_rdata,
  input  logic            rate_flip
);

  // The gate copy sees the shift of entry 10 changed wherever its mantissa
  // is zero, as the lane copy of the table can show it
  logic [319:0]    gate_rate_table;

  always_comb begin
    gate_rate_table      = rate_table;
    gate_rate_table[217] = rate_table[217] ^ (rate_flip && rate_table[215:200] == 16'd0);
  end

  logic            gold_pass_start;
  logic [255:0]    gold_drained;
  logic            gold_buffer_lookup;
  logic [7:0]      gold_buffer_lookup_ue;
  logic            gold_grant_valid;
  logic            gold_grant_last;
  logic [63:0]     gold_grant_data;
  logic            gold_sweep_start;
  logic [18:0]     gold_sweep_served;
  logic            gold_push_ready;
  logic            gold_rtx_drop_event;
  logic [6:0]      gold_rtx_level;
  logic            gold_rtx_ce;
  logic            gold_rtx_we;
  logic [5:0]      gold_rtx_addr;
  logic [27:0]     gold_rtx_wdata;
  logic            gate_pass_start;
  logic [255:0]    gate_drained;
  logic            gate_buffer_lookup;
  logic [7:0]      gate_buffer_lookup_ue;
  logic            gate_grant_valid;
  logic            gate_grant_last;
  logic [63:0]     gate_grant_data;
  logic            gate_sweep_start;
  logic [18:0]     gate_sweep_served;
  logic            gate_push_ready;
  logic            gate_rtx_drop_event;
  logic [6:0]      gate_rtx_level;
  logic            gate_rtx_ce;
  logic            gate_rtx_we;
  logic [5:0]      gate_rtx_addr;
  logic [27:0]     gate_rtx_wdata;

  gold_cut u_gold (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .swap (swap),
    .slot_count (slot_count),
    .pass_done (pass_done),
    .pass_start (gold_pass_start),
    .cand1 (cand1),
    .cand2 (cand2),
    .rate_table (rate_table),
    .drained (gold_drained),
    .buffer_lookup (gold_buffer_lookup),
    .buffer_lookup_ue (gold_buffer_lookup_ue),
    .buffer_word (buffer_word),
    .grant_valid (gold_grant_valid),
    .grant_last (gold_grant_last),
    .grant_data (gold_grant_data),
    .grant_ready (grant_ready),
    .sweep_start (gold_sweep_start),
    .sweep_ue (sweep_ue),
    .sweep_served (gold_sweep_served),
    .push_valid (push_valid),
    .push_entry (push_entry),
    .push_ready (gold_push_ready),
    .rtx_drop_event (gold_rtx_drop_event),
    .rtx_level (gold_rtx_level),
    .rtx_ce (gold_rtx_ce),
    .rtx_we (gold_rtx_we),
    .rtx_addr (gold_rtx_addr),
    .rtx_wdata (gold_rtx_wdata),
    .rtx_rdata (rtx_rdata)
  );

  gate_cut u_gate (
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .swap (swap),
    .slot_count (slot_count),
    .pass_done (pass_done),
    .pass_start (gate_pass_start),
    .cand1 (cand1),
    .cand2 (cand2),
    .rate_table (gate_rate_table),
    .drained (gate_drained),
    .buffer_lookup (gate_buffer_lookup),
    .buffer_lookup_ue (gate_buffer_lookup_ue),
    .buffer_word (buffer_word),
    .grant_valid (gate_grant_valid),
    .grant_last (gate_grant_last),
    .grant_data (gate_grant_data),
    .grant_ready (grant_ready),
    .sweep_start (gate_sweep_start),
    .sweep_ue (sweep_ue),
    .sweep_served (gate_sweep_served),
    .push_valid (push_valid),
    .push_entry (push_entry),
    .push_ready (gate_push_ready),
    .rtx_drop_event (gate_rtx_drop_event),
    .rtx_level (gate_rtx_level),
    .rtx_ce (gate_rtx_ce),
    .rtx_we (gate_rtx_we),
    .rtx_addr (gate_rtx_addr),
    .rtx_wdata (gate_rtx_wdata),
    .rtx_rdata (rtx_rdata)
  );

  always @* begin
    if ($initstate) begin
      assume (!clk);
    end
    assert (gold_pass_start == gate_pass_start && gold_drained == gate_drained &&
            gold_buffer_lookup == gate_buffer_lookup &&
            gold_buffer_lookup_ue == gate_buffer_lookup_ue &&
            gold_grant_valid == gate_grant_valid && gold_grant_last == gate_grant_last &&
            gold_grant_data == gate_grant_data && gold_sweep_start == gate_sweep_start &&
            gold_sweep_served == gate_sweep_served && gold_push_ready == gate_push_ready &&
            gold_rtx_drop_event == gate_rtx_drop_event &&
            gold_rtx_level == gate_rtx_level && gold_rtx_ce == gate_rtx_ce &&
            gold_rtx_we == gate_rtx_we && gold_rtx_addr == gate_rtx_addr &&
            gold_rtx_wdata == gate_rtx_wdata);
  end

endmodule
