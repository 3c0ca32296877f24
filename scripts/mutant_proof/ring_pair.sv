// ----------------------------------------------------------------------------
// ring_pair.sv
// Ring node and register file, connected as in the top
// ----------------------------------------------------------------------------

module ring_pair (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_reset,
  input  logic         ring_reset,
  input  logic         scan_en,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  output logic [319:0] staged_table,
  output logic         commit_pending,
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

  logic        ring_req;
  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [15:0] ring_wdata;
  logic        core_ack;
  logic [15:0] core_rdata;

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

endmodule
