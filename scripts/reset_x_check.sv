// ----------------------------------------------------------------------------
// reset_x_check.sv
// Unknown outputs after minimum-length resets
// ----------------------------------------------------------------------------

module reset_x_check;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD = 20.0;
  localparam real RESET_MIN   = 100.0;
  localparam int  INIT_LIMIT  = 2000;
  localparam int  GRANT_LIMIT = 6000;

  localparam logic [1:0]  OP_READ    = 2'd0;
  localparam logic [1:0]  OP_COLLECT = 2'd2;
  localparam logic [15:0] ID_VALUE   = 16'hD15C;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic [127:0] ingest_tdata;
  logic         ingest_tvalid;
  logic         ingest_tlast;
  logic         ingest_tready;
  logic [63:0]  grant_tdata;
  logic         grant_tvalid;
  logic         grant_tlast;
  logic         grant_tready;
  logic         strobe_in;
  logic         strobe_out;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  enfield_dls dut (.*);

  // ==========================================================================
  // Clocks and inputs
  // ==========================================================================

  // The level's core_clk period comes in as +core_period_ns
  real core_period = 1.01725;

  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("core_period_ns=%f", core_period));
    $display("reset_x_check: core_clk period %0.5f ns", core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts off the core grid
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    core_rst_n    = 1'b1;
    ring_rst_n    = 1'b1;
    ingest_tdata  = '0;
    ingest_tvalid = 1'b0;
    ingest_tlast  = 1'b0;
    grant_tready  = 1'b1;
    strobe_in     = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int   errors          = 0;
  int   core_edges      = 0;
  int   ring_edges      = 0;
  bit   core_checks     = 1'b0;
  bit   ring_checks     = 1'b0;
  bit   core_held       = 1'b0;
  bit   grant_quiet     = 1'b0;
  logic strobe_at_edge  = 1'b0;
  logic ring_in_at_edge = 1'b0;
  int   kind_count [string];

  // The first three errors of each kind are printed, the rest counted
  function automatic void failure(input string kind, input string detail = "");
    errors++;
    if (!kind_count.exists(kind))
      kind_count[kind] = 0;
    kind_count[kind]++;
    if (kind_count[kind] <= 3)
      $error("reset_x_check: at %0.3f ns: %s%s", $realtime, kind, detail);
  endfunction

  function automatic void known(input string name, input logic [7:0] value);
    if ($isunknown(value))
      failure({name, " unknown"}, $sformatf(": %0b", value));
  endfunction

  // Inputs change at falling edges, so these are the values that each
  // rising edge takes.
  always @(posedge core_clk) begin
    core_edges++;
    strobe_at_edge = strobe_in;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_in_at_edge = ring_in_valid;
  end

  // Outputs change only at rising edges, so the falling edge sees what the
  // next rising edge will.
  always @(negedge core_clk) begin
    if (core_checks) begin
      known("ingest_tready", ingest_tready);
      known("grant_tvalid", grant_tvalid);
      known("grant_tlast", grant_tlast);
      known("strobe_out", strobe_out);
      known("scan_out", scan_out);
      if (grant_tvalid === 1'b1 && $isunknown(grant_tdata))
        failure("grant_tdata unknown in a valid beat", $sformatf(": %h", grant_tdata));
      if (core_held && {ingest_tready, grant_tvalid} !== 2'b00)
        failure("handshake high in reset", $sformatf(": ingest_tready %b grant_tvalid %b", ingest_tready, grant_tvalid));
      if (grant_quiet && grant_tvalid !== 1'b0)
        failure("grant_tvalid high after a reset, before any strobe");
      if (strobe_out !== strobe_at_edge)
        failure("strobe_out does not follow strobe_in", $sformatf(": %b for %b", strobe_out, strobe_at_edge));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checks) begin
      known("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        failure("ring_out_data unknown in a valid byte", $sformatf(": %h", ring_out_data));
      if (ring_out_valid !== ring_in_at_edge)
        failure("ring_out_valid does not follow ring_in_valid", $sformatf(": %b for %b", ring_out_valid, ring_in_at_edge));
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // From the second core_clk edge after the fall, the handshakes are held
  // low and no grant may come before the next strobe.
  task automatic core_hold();
    fork
      begin
        int start = core_edges;
        wait (core_edges >= start + 2);
        core_held   = !core_rst_n;
        grant_quiet = 1'b1;
      end
    join_none
  endtask

  // Core reset edges are placed at 30% of a core_clk cycle and ring reset
  // edges at 25% of a ring_clk cycle, never on a clock edge.
  task automatic core_reset();
    @(posedge core_clk);
    #(0.3 * core_period);
    core_rst_n = 1'b0;
    core_hold();
    #(RESET_MIN);
    core_rst_n  = 1'b1;
    core_held   = 1'b0;
    core_checks = 1'b1;
  endtask

  task automatic ring_reset();
    @(posedge ring_clk);
    #(0.25 * RING_PERIOD);
    ring_rst_n = 1'b0;
    #(RESET_MIN);
    ring_rst_n  = 1'b1;
    ring_checks = 1'b1;
  endtask

  task automatic both_resets();
    @(posedge core_clk);
    #(0.3 * core_period);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_hold();
    #(RESET_MIN);
    core_rst_n  = 1'b1;
    ring_rst_n  = 1'b1;
    core_held   = 1'b0;
    core_checks = 1'b1;
    ring_checks = 1'b1;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic wait_init(input string after);
    int start = core_edges;
    while (ingest_tready !== 1'b1) begin
      @(negedge core_clk);
      if (core_edges - start > INIT_LIMIT) begin
        failure($sformatf("ingest_tready did not rise within %0d cycles of the %s", INIT_LIMIT, after));
        return;
      end
    end
  endtask

  // One strobe after a reset must give a lone end-of-slot beat with slot
  // count 1 and no grants.
  task automatic first_slot(input string after);
    int start;
    @(negedge core_clk);
    grant_quiet = 1'b0;
    strobe_in   = 1'b1;
    repeat (4) @(negedge core_clk);
    strobe_in = 1'b0;
    start = core_edges;
    while (grant_tvalid !== 1'b1) begin
      @(negedge core_clk);
      if (core_edges - start > GRANT_LIMIT) begin
        failure($sformatf("no grant beat within %0d cycles of the strobe after the %s", GRANT_LIMIT, after));
        return;
      end
    end
    if (grant_tlast !== 1'b1 || grant_tdata[63:62] !== 2'd2 || grant_tdata[61:46] !== 16'd1 ||
        grant_tdata[45:41] !== 5'd0 || grant_tdata[37:0] !== '0)
      failure($sformatf("first beat after the %s: tlast %b data %h, expected an end-of-slot beat of slot 1",
                        after, grant_tlast, grant_tdata));
    @(negedge core_clk);
  endtask

  // A packet at hop count 0 on four ring cycles from a falling edge. Each
  // byte leaves one cycle behind the byte that went in.
  task automatic ring_packet(input logic [1:0] op, input logic [7:0] address, output logic [31:0] packet);
    logic [7:0] bytes [4];
    bytes = '{{2'd0, op, 4'd0}, address, 8'd0, 8'd0};
    @(negedge ring_clk);
    for (int i = 0; i < 4; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
      @(negedge ring_clk);
      packet[31 - 8 * i -: 8] = ring_out_data;
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic read_id(input string after);
    logic [31:0] packet;
    ring_packet(OP_READ, 8'h00, packet);
    if (packet[31:24] !== {2'd3, OP_READ, 4'b1000})
      failure($sformatf("read after the %s left as %h, expected served", after, packet));
    repeat (16) @(negedge ring_clk);
    ring_packet(OP_COLLECT, 8'h00, packet);
    if (packet[31:24] !== {2'd3, OP_COLLECT, 4'b1001} || packet[15:0] !== ID_VALUE)
      failure($sformatf("collect after the %s gave %h, expected ID %h", after, packet, ID_VALUE));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string order;

  initial begin
    if (!$value$plusargs("order=%s", order))
      order = "together";
    #1.0;

    // Power-up: both resets at once, or one after the other
    case (order)
      "together": both_resets();
      "core_first": begin
        core_reset();
        ring_reset();
      end
      "ring_first": begin
        ring_reset();
        core_reset();
      end
      default: $fatal(1, "reset_x_check: unknown +order=%s", order);
    endcase
    wait_init("power-up reset");
    first_slot("power-up reset");
    read_id("power-up reset");

    // Core reset alone during the update sweep
    repeat (50) @(negedge core_clk);
    core_reset();
    wait_init("core reset");
    first_slot("core reset");
    read_id("core reset");

    // Ring reset alone
    ring_reset();
    repeat (10) @(negedge ring_clk);
    read_id("ring reset");
    repeat (20) @(negedge core_clk);

    if (!core_checks || !ring_checks)
      failure("the checks never started");
    if (errors == 0) begin
      $display("reset_x_check: PASS order %s, %0d core and %0d ring cycles", order, core_edges, ring_edges);
    end else begin
      foreach (kind_count[kind])
        $display("reset_x_check: %6d x %s", kind_count[kind], kind);
      $display("reset_x_check: FAIL order %s, %0d errors", order, errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "reset_x_check: sequence did not end in 200 us");
  end

endmodule
