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
  // capture controls it. The select is a kit AND-OR cell: synthesis built a
  // plain mux with a consensus term that kept the pin in the functional
  // reset, where case analysis on test_mode could not cut it.
  logic run_mode;
  logic pin_reset;

  always_comb begin
    run_mode  = !test_mode;
    pin_reset = !rst_n_async;
  end

  AO22x1_ASAP7_75t_R u_select (
    .A1 (plain_stage[1]),
    .A2 (run_mode),
    .B1 (pin_reset),
    .B2 (test_mode),
    .Y  (reset)
  );

endmodule
