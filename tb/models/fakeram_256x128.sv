// ----------------------------------------------------------------------------
// fakeram_256x128.sv
// Simulation model of the 256 x 128 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0]  rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [127:0]  wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [127:0] memory [256];

  // Port cycle
  // Read data is X after any edge that is not a clean read, so that a
  // design relying on it fails in simulation. An unknown control or address
  // spoils the words it may have written.
  always @(posedge clk) begin
    rd_out <= 'x;
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if ($isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end else begin
        memory[addr_in] <= 'x;
      end
    end
  end

endmodule
