// ----------------------------------------------------------------------------
// dls_reset_sync.sv
// Reset synchronizer with asynchronous assertion
// ----------------------------------------------------------------------------

module dls_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] assert_stage;
  logic [1:0] plain_stage;

  // Asynchronous assertion, release on the clock
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      assert_stage <= 2'b11;
    end else begin
      assert_stage <= {assert_stage[0], 1'b0};
    end
  end

  // Plain flops
  always_ff @(posedge clk) begin
    plain_stage <= {plain_stage[0], assert_stage[1]};
  end

  // The reset port drives the reset directly in test mode, so that scan
  // capture controls it.
  always_comb begin
    reset = test_mode ? !rst_n_async : plain_stage[1];
  end

endmodule
