// ----------------------------------------------------------------------------
// dls_ingest.sv
// Report port, record decode and shadow writes
// ----------------------------------------------------------------------------

module dls_ingest (
  input  logic         clk,
  input  logic         reset,

  // Stream port
  input  logic [127:0] ingest_tdata,
  input  logic         ingest_tvalid,
  input  logic         ingest_tlast,
  output logic         ingest_tready,

  // Slot control
  input  logic         init_busy,
  input  logic         freeze,
  input  logic         hold_release,
  output logic         ingest_idle,

  // Shadow CQI and buffer words, reported map
  output logic         record_write,
  output logic [7:0]   record_ue,
  output logic [71:0]  record_cqi,
  output logic [23:0]  record_buffer,

  // Shadow throughput word
  output logic         update_valid,
  output logic         update_reset,
  output logic [3:0]   update_weight,
  output logic [14:0]  update_initial,
  input  logic         update_ready,

  // Retransmission push
  output logic         push_valid,
  output logic [27:0]  push_entry,
  input  logic         push_ready
);

  logic         ready_reg;
  logic         taken;
  logic         port_valid;
  logic [127:0] port_data;
  logic         hold;
  logic         is_report;
  logic         is_rtx;
  logic         done;
  logic         port_valid_next;
  logic         hold_next;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // A beat is taken only while the port register is free, so no skid
  // entry is needed. Every record then leaves the port register once its
  // writes are done.
  always_comb begin
    ingest_tready   = ready_reg & !reset;
    taken           = ingest_tvalid & ingest_tready;
    port_valid_next = taken | (port_valid & !done);
    hold_next       = !hold_release & (hold | (taken & ingest_tlast));
    ingest_idle     = !ready_reg & !port_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_reg  <= 1'b0;
      port_valid <= 1'b0;
      hold       <= 1'b0;
    end else begin
      ready_reg  <= !init_busy & !freeze & !hold_next & !port_valid_next;
      port_valid <= port_valid_next;
      hold       <= hold_next;
    end
  end

  // The port register is free whenever ready_reg is high
  always_ff @(posedge clk) begin
    if (ready_reg) begin
      port_data <= ingest_tdata;
    end
  end

  // ==========================================================================
  // Record decode
  // ==========================================================================

  // Other record types are taken and dropped
  always_comb begin
    is_report = port_data[127:124] == 4'd1;
    is_rtx    = port_data[127:124] == 4'd2;
    done      = is_report ? update_ready : (is_rtx ? push_ready : 1'b1);
  end

  // UE report: all its writes in the cycle the throughput port takes it
  always_comb begin
    update_valid   = port_valid & is_report;
    record_write   = update_valid & update_ready;
    record_ue      = port_data[123:116];
    record_cqi     = port_data[71:0];
    record_buffer  = port_data[95:72];
    update_reset   = port_data[115];
    update_weight  = port_data[114:111];
    update_initial = port_data[110:96];
  end

  // Retransmission request, stored as it stands in the record
  always_comb begin
    push_valid = port_valid & is_rtx;
    push_entry = port_data[123:96];
  end

endmodule
