// ----------------------------------------------------------------------------
// dls_regs.sv
// Register file and rate-table staging copy
// ----------------------------------------------------------------------------

module dls_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ring_req,
  input  logic         ring_write,
  input  logic [7:0]   ring_addr,
  input  logic [15:0]  ring_wdata,
  output logic         core_ack,
  output logic [15:0]  core_rdata,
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

  localparam logic [15:0] BLOCK_ID = 16'hD15C;

  logic        request;
  logic        capture;
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic        register_write;
  logic        rate_write;
  logic        commit_write;
  logic [15:0] slots;
  logic [15:0] overruns;
  logic [15:0] rtx_drops;
  logic [15:0] last_decision_cycles;
  logic [15:0] norm_by_8;
  logic [15:0] norm_by_4;
  logic [15:0] norm_by_2;
  logic [15:0] mantissa;
  logic [3:0]  shift;
  logic [19:0] rate_entry;
  logic [15:0] rate_value;
  logic [15:0] read_data;

  // --------------------------------------------------------------------------
  // Handshake core side
  // --------------------------------------------------------------------------

  dls_sync u_request_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (request)
  );

  // Request capture
  always_comb begin
    capture = request & !core_ack & !access;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access <= 1'b0;
    end else begin
      access <= capture;
    end
  end

  // Held request words, taken once the synchronized request is up
  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= ring_write;
      access_addr  <= ring_addr;
      access_wdata <= ring_wdata;
    end
  end

  // Acknowledge, dropped once the request has fallen
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end else if (!request) begin
      core_ack <= 1'b0;
    end
  end

  // Read data, held under the acknowledge
  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  always_comb begin
    register_write = access & access_write;
    rate_write     = register_write & (access_addr[7:4] == 4'h1);
    commit_write   = register_write & (access_addr == 8'h01);
  end

  // Commit mark
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pending <= 1'b0;
    end else if (commit_write) begin
      commit_pending <= 1'b1;
    end else if (rate_write || table_load) begin
      commit_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      slots                <= '0;
      overruns             <= '0;
      rtx_drops            <= '0;
      last_decision_cycles <= '0;
    end else begin
      if (slot_event) begin
        slots <= slots + 16'd1;
      end
      if (overrun_event) begin
        overruns <= overruns + 16'd1;
      end
      if (rtx_drop_event) begin
        rtx_drops <= rtx_drops + 16'd1;
      end
      if (decision_done) begin
        last_decision_cycles <= decision_cycles;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rate staging
  // --------------------------------------------------------------------------

  // Normalize the written rate
  always_comb begin
    shift[3]  = (access_wdata[15:8] == 8'h00);
    norm_by_8 = shift[3] ? {access_wdata[7:0], 8'h00} : access_wdata;
    shift[2]  = (norm_by_8[15:12] == 4'h0);
    norm_by_4 = shift[2] ? {norm_by_8[11:0], 4'h0} : norm_by_8;
    shift[1]  = (norm_by_4[15:14] == 2'b00);
    norm_by_2 = shift[1] ? {norm_by_4[13:0], 2'b00} : norm_by_4;
    shift[0]  = !norm_by_2[15];
    mantissa  = shift[0] ? {norm_by_2[14:0], 1'b0} : norm_by_2;
  end

  // One gated group per entry, so the entries need no load multiplexer
  for (genvar entry = 0; entry < 16; entry++) begin : g_rate
    logic        entry_write;
    logic        entry_clk;
    logic [19:0] stored;

    always_comb begin
      entry_write = rate_write & (access_addr[3:0] == entry[3:0]);
    end

    dls_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // A zero rate keeps a zero shift
    always_ff @(posedge entry_clk) begin
      if (reset) begin
        stored <= '0;
      end else begin
        stored <= {shift & {4{mantissa[15]}}, mantissa};
      end
    end

    always_comb begin
      staged_table[20*entry +: 20] = stored;
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  // Stored rate shifted back
  always_comb begin
    rate_entry = staged_table[20*access_addr[3:0] +: 20];
    rate_value = rate_entry[15:0] >> rate_entry[19:16];
  end

  always_comb begin
    case (access_addr)
      8'h00:   read_data = BLOCK_ID;
      8'h01:   read_data = {15'd0, commit_pending};
      8'h02:   read_data = {12'd0, init_busy, sweep_busy, decision_busy, commit_pending};
      8'h03:   read_data = slots;
      8'h04:   read_data = overruns;
      8'h05:   read_data = rtx_drops;
      8'h06:   read_data = last_decision_cycles;
      8'h07:   read_data = {9'd0, rtx_level};
      default: read_data = (access_addr[7:4] == 4'h1) ? rate_value : 16'd0;
    endcase
  end

endmodule
