// ----------------------------------------------------------------------------
// scan_shift.sv
// Shift harness for the scan-stitched netlist
// ----------------------------------------------------------------------------

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD = 10.0;

  logic         core_clk;
  logic         ring_clk;
  logic [63:0]  grant_tdata;
  logic         grant_tvalid;
  logic         grant_tlast;
  logic         ingest_tready;
  logic         strobe_out;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  enfield_dls dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .ingest_tdata   (128'd0),
    .ingest_tvalid  (1'b0),
    .ingest_tlast   (1'b0),
    .ingest_tready  (ingest_tready),
    .grant_tdata    (grant_tdata),
    .grant_tvalid   (grant_tvalid),
    .grant_tlast    (grant_tlast),
    .grant_tready   (1'b1),
    .strobe_in      (1'b0),
    .strobe_out     (strobe_out),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift rate, in phase
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2.0);
      core_clk = ~core_clk;
      ring_clk = ~ring_clk;
    end
  end

  // One stimulus line a cycle. scan_out is sampled at the falling edge,
  // before scan_in takes the next bit.
  string stimulus_path;
  string samples_path;
  int    stimulus_file;
  int    samples_file;
  int    cycles;
  logic [7:0] bits;

  initial begin
    scan_in = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("samples=%s", samples_path))
      $fatal(1, "scan_shift: +stimulus=FILE and +samples=FILE are required");
    stimulus_file = $fopen(stimulus_path, "r");
    samples_file  = $fopen(samples_path, "w");
    if (stimulus_file == 0 || samples_file == 0)
      $fatal(1, "scan_shift: cannot open %s or %s", stimulus_path, samples_path);

    cycles = 0;
    while ($fscanf(stimulus_file, "%b\n", bits) == 1) begin
      @(negedge core_clk);
      $fwrite(samples_file, "%b\n", scan_out);
      scan_in = bits;
      cycles++;
    end
    $fclose(stimulus_file);
    $fclose(samples_file);
    $display("scan_shift: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
