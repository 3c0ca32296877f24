// ----------------------------------------------------------------------------
// dls_grant.sv
// Grant FIFO and stream output registers
// ----------------------------------------------------------------------------

module dls_grant (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        grant_tvalid,
  output logic        grant_tlast,
  output logic [63:0] grant_tdata,
  input  logic        grant_tready
);

  logic [7:0][64:0] fifo;
  logic [3:0]       write_ptr;
  logic [3:0]       read_ptr;
  logic             port_valid;
  logic             push;
  logic             pop;
  logic             empty;
  logic             load;

  // Pointers carry a wrap bit, so full and empty need no counter
  always_comb begin
    empty    = write_ptr == read_ptr;
    in_ready = write_ptr != {!read_ptr[3], read_ptr[2:0]};
    push     = in_valid && in_ready;
    load     = !port_valid || grant_tready;
    pop      = load && !empty;
  end

  // FIFO words, {last, data}
  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_ptr[2:0]] <= {in_last, in_data};
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= 4'd0;
    end else if (push) begin
      write_ptr <= write_ptr + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr <= 4'd0;
    end else if (pop) begin
      read_ptr <= read_ptr + 4'd1;
    end
  end

  // Output port registers. grant_tready from the pin only enables registers
  // whose next values are ready early, so its path stays a few gates long.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else if (load) begin
      port_valid <= !empty;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      grant_tdata <= fifo[read_ptr[2:0]][63:0];
    end
  end

  // tlast is a control output, so it is reset and low between beats
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_tlast <= 1'b0;
    end else if (load) begin
      grant_tlast <= !empty && fifo[read_ptr[2:0]][64];
    end
  end

  // The beat is withdrawn from the edge at which the reset arrives
  always_comb begin
    grant_tvalid = port_valid && !reset;
  end

endmodule
