// ----------------------------------------------------------------------------
// regs_miter.sv
// Original and mutated register file, same inputs
// ----------------------------------------------------------------------------

module regs_miter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [7:0]  ring_addr,
  input  logic [15:0] ring_wdata,
  input  logic        table_load,
  input  logic        decision_busy,
  input  logic        sweep_busy,
  input  logic        init_busy,
  input  logic        slot_event,
  input  logic        overrun_event,
  input  logic        rtx_drop_event,
  input  logic        decision_done,
  input  logic [15:0] decision_cycles,
  input  logic [6:0]  rtx_level
);

  logic         gold_ack;
  logic [15:0]  gold_rdata;
  logic [319:0] gold_table;
  logic         gold_pending;
  logic         gate_ack;
  logic [15:0]  gate_rdata;
  logic [319:0] gate_table;
  logic         gate_pending;

  gold_cut u_gold (
    .clk (clk), .reset (reset), .scan_en (scan_en),
    .ring_req (ring_req), .ring_write (ring_write), .ring_addr (ring_addr),
    .ring_wdata (ring_wdata), .core_ack (gold_ack), .core_rdata (gold_rdata),
    .staged_table (gold_table), .commit_pending (gold_pending),
    .table_load (table_load), .decision_busy (decision_busy),
    .sweep_busy (sweep_busy), .init_busy (init_busy), .slot_event (slot_event),
    .overrun_event (overrun_event), .rtx_drop_event (rtx_drop_event),
    .decision_done (decision_done), .decision_cycles (decision_cycles),
    .rtx_level (rtx_level)
  );

  gate_cut u_gate (
    .clk (clk), .reset (reset), .scan_en (scan_en),
    .ring_req (ring_req), .ring_write (ring_write), .ring_addr (ring_addr),
    .ring_wdata (ring_wdata), .core_ack (gate_ack), .core_rdata (gate_rdata),
    .staged_table (gate_table), .commit_pending (gate_pending),
    .table_load (table_load), .decision_busy (decision_busy),
    .sweep_busy (sweep_busy), .init_busy (init_busy), .slot_event (slot_event),
    .overrun_event (overrun_event), .rtx_drop_event (rtx_drop_event),
    .decision_done (decision_done), .decision_cycles (decision_cycles),
    .rtx_level (rtx_level)
  );

  // Staged tables related: equal but for the shift of entry 10, which may
  // differ only beside a zero mantissa
  logic [319:0] table_difference;
  logic         table_related;

  always_comb begin
    table_difference = gold_table ^ gate_table;
    table_related    = (table_difference & ~(320'd1 << 217)) == '0
                       && (!table_difference[217] || gold_table[215:200] == 16'd0);
  end

  always @* begin
    if ($initstate) begin
      assume (!clk);
    end
    assert (gold_ack == gate_ack && gold_rdata == gate_rdata
            && gold_pending == gate_pending && table_related);
  end

endmodule
