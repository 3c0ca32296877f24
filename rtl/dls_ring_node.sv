// ----------------------------------------------------------------------------
// dls_ring_node.sv
// Register ring node and handshake ring side
// ----------------------------------------------------------------------------

module dls_ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        ring_req,
  output logic        ring_write,
  output logic [7:0]  ring_addr,
  output logic [15:0] ring_wdata,
  input  logic        core_ack,
  input  logic [15:0] core_rdata
);

  localparam logic [1:0] OP_READ    = 2'd0;
  localparam logic [1:0] OP_WRITE   = 2'd1;
  localparam logic [1:0] OP_COLLECT = 2'd2;
  localparam logic [3:0] SPACING    = 4'd12;

  logic        core_in_reset;
  logic        ack;
  logic [1:0]  position;
  logic        header;
  logic        addressed;
  logic        write_op;
  logic        access_op;
  logic [3:0]  guard;
  logic        busy;
  logic        take_access;
  logic        mark_busy;
  logic        take_collect;
  logic        serve_access;
  logic        serve_collect;
  logic        raise;
  logic        complete;
  logic        error;
  logic        hold_valid;
  logic [15:0] hold_data;
  logic [7:0]  forward;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  dls_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  dls_sync u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (ack)
  );

  // --------------------------------------------------------------------------
  // Packet decode
  // --------------------------------------------------------------------------

  // The byte position follows the valid alone and has no reset, so that the
  // forward path finds every header in any reset state.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      position <= position + 2'd1;
    end else begin
      position <= 2'd0;
    end
  end

  // Header decision
  always_comb begin
    header       = in_valid & (position == 2'd0);
    addressed    = header & (in_data[7:6] == 2'd0) & !reset & !core_in_reset;
    write_op     = (in_data[5:4] == OP_WRITE);
    access_op    = (in_data[5:4] == OP_READ) | write_op;
    busy         = ring_req | ack | (guard != 4'd0);
    take_access  = addressed & access_op & !busy;
    mark_busy    = addressed & access_op & busy;
    take_collect = addressed & (in_data[5:4] == OP_COLLECT);
    raise        = serve_access & in_valid & (position == 2'd3);
    complete     = ring_req & ack;
  end

  // Accesses are taken at least 12 cycles apart, header to header, although
  // the handshake ends after about 9, so that the busy marks do not depend on
  // the phase between the clocks.
  always_ff @(posedge clk) begin
    if (reset) begin
      guard <= 4'd0;
    end else if (take_access) begin
      guard <= SPACING - 4'd1;
    end else if (guard != 4'd0) begin
      guard <= guard - 4'd1;
    end
  end

  // Packet being served
  always_ff @(posedge clk) begin
    if (reset) begin
      serve_access  <= 1'b0;
      serve_collect <= 1'b0;
    end else if (header) begin
      serve_access  <= take_access;
      serve_collect <= take_collect;
    end
  end

  // --------------------------------------------------------------------------
  // Request words
  // --------------------------------------------------------------------------

  // Loaded only while the request is down, and held while it is up
  always_ff @(posedge clk) begin
    if (take_access) begin
      ring_write <= write_op;
    end
    if (serve_access && in_valid && position == 2'd1) begin
      ring_addr <= in_data;
    end
    if (serve_access && ring_write && in_valid && position == 2'd2) begin
      ring_wdata[15:8] <= in_data;
    end
    if (serve_access && ring_write && in_valid && position == 2'd3) begin
      ring_wdata[7:0] <= in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake ring side
  // --------------------------------------------------------------------------

  // The request rises after the last byte, for a read too. A core reset
  // aborts the access, also one whose packet is still arriving.
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_req <= 1'b0;
      error    <= 1'b0;
    end else if (core_in_reset) begin
      ring_req <= 1'b0;
      if (ring_req || raise) begin
        error <= 1'b1;
      end
    end else begin
      if (raise) begin
        ring_req <= 1'b1;
      end else if (complete) begin
        ring_req <= 1'b0;
      end
      if (take_collect) begin
        error <= 1'b0;
      end
    end
  end

  // Holding register
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_data  <= '0;
    end else if (complete && !core_in_reset && !ring_write) begin
      hold_valid <= 1'b1;
      hold_data  <= core_rdata;
    end else if (take_access && !write_op) begin
      hold_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Forward register
  // --------------------------------------------------------------------------

  always_comb begin
    forward = in_data;
    if (header) begin
      forward[7:6] = in_data[7:6] - 2'd1;
      forward[3]   = in_data[3] | take_access | take_collect;
      forward[2]   = in_data[2] | mark_busy;
      forward[1]   = in_data[1] | (take_collect & error);
      forward[0]   = in_data[0] | (take_collect & hold_valid);
    end
    if (serve_collect && in_valid && position == 2'd2) begin
      forward = hold_data[15:8];
    end
    if (serve_collect && in_valid && position == 2'd3) begin
      forward = hold_data[7:0];
    end
  end

  // No reset, so that packets pass a copy in reset
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_data  <= forward;
  end

endmodule
