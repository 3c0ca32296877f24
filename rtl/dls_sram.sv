// ----------------------------------------------------------------------------
// dls_sram.sv
// Single-port SRAM macro wrapper
// ----------------------------------------------------------------------------

module dls_sram #(
  parameter int WORDS = 256,
  parameter int BITS  = 128
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);

  // Every shape has the block name g_macro, so that scripts find the macro
  // at one path below the wrapper.
  if (WORDS == 256 && BITS == 128) begin : g_macro
    fakeram_256x128 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_macro
    fakeram_256x64 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_macro
    fakeram7_256x32 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end else if (WORDS == 64 && BITS == 28) begin : g_macro
    fakeram7_64x28 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end

endmodule
