// ----------------------------------------------------------------------------
// ring_miter.sv
// Original and mutated ring node with register file
// ----------------------------------------------------------------------------

// The design runs 19 core edges to a ring period. Two is the fewest for
// which the copies stay equal, and one gives a counterexample.
module ring_miter #(
  parameter int CORE_EDGES  = 2,
  parameter int RESET_EDGES = 5
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_reset,
  input  logic         ring_reset,
  input  logic         scan_en,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  input  logic         table_load,
  input  logic         decision_busy,
  input  logic         sweep_busy,
  input  logic         init_busy,
  input  logic         slot_event,
  input  logic         overrun_event,
  input  logic         rtx_drop_event,
  input  logic         decision_done,
  input  logic [15:0]  decision_cycles,
  input  logic [6:0]   rtx_level
);

  logic         gold_out_valid;
  logic [7:0]   gold_out_data;
  logic [319:0] gold_table;
  logic         gold_pending;
  logic         gate_out_valid;
  logic [7:0]   gate_out_data;
  logic [319:0] gate_table;
  logic         gate_pending;

  gold_cut u_gold (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (gold_out_valid),
    .ring_out_data   (gold_out_data),
    .staged_table    (gold_table),
    .commit_pending  (gold_pending),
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

  gate_cut u_gate (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (gate_out_valid),
    .ring_out_data   (gate_out_data),
    .staged_table    (gate_table),
    .commit_pending  (gate_pending),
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

  // --------------------------------------------------------------------------
  // Clocks and mode
  // --------------------------------------------------------------------------

  logic       core_clk_past;
  logic       ring_clk_past;
  logic [4:0] core_edges;
  logic       core_rise;
  logic       ring_rise;

  initial begin
    core_clk_past = 1'b0;
    ring_clk_past = 1'b0;
    core_edges    = 5'(CORE_EDGES);
  end

  always_comb begin
    core_rise = core_clk & !core_clk_past;
    ring_rise = ring_clk & !ring_clk_past;
  end

  // Core edges seen since the last ring edge, saturating
  always @($global_clock) begin
    core_clk_past <= core_clk;
    ring_clk_past <= ring_clk;
    if (ring_rise) begin
      core_edges <= 5'd0;
    end else if (core_rise && core_edges < 5'(CORE_EDGES)) begin
      core_edges <= core_edges + 5'd1;
    end
  end

  // Ring edges seen in each reset, saturating
  logic       core_reset_past;
  logic       ring_reset_past;
  logic [2:0] core_reset_edges;
  logic [2:0] ring_reset_edges;

  initial begin
    core_reset_edges = 3'd0;
    ring_reset_edges = 3'd0;
  end

  always @($global_clock) begin
    core_reset_past <= core_reset;
    ring_reset_past <= ring_reset;
    if (!core_reset) begin
      core_reset_edges <= 3'd0;
    end else if (ring_rise && core_reset_edges < 3'(RESET_EDGES)) begin
      core_reset_edges <= core_reset_edges + 3'd1;
    end
    if (!ring_reset) begin
      ring_reset_edges <= 3'd0;
    end else if (ring_rise && ring_reset_edges < 3'(RESET_EDGES)) begin
      ring_reset_edges <= ring_reset_edges + 3'd1;
    end
  end

  // Both domains start in reset with both clocks low, so that no edge falls
  // on the initial step. A ring edge needs CORE_EDGES core edges since the
  // last one, the current one included. A reset falls only after
  // RESET_EDGES ring edges.
  always @* begin
    if ($initstate) begin
      assume (!core_clk && !ring_clk);
      assume (core_reset && ring_reset);
    end
    assume (!ring_rise || core_edges + 5'(core_rise) >= 5'(CORE_EDGES));
    if (!$initstate) begin
      assume (core_reset || !core_reset_past || core_reset_edges >= 3'(RESET_EDGES));
      assume (ring_reset || !ring_reset_past || ring_reset_edges >= 3'(RESET_EDGES));
    end
`ifndef SCAN_FREE
    assume (!scan_en);
`endif
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always @* begin
    assert (gold_out_valid == gate_out_valid);
    assert (gold_out_data == gate_out_data);
    assert (gold_table == gate_table);
    assert (gold_pending == gate_pending);
  end

endmodule
