// ----------------------------------------------------------------------------
// dls_thr_update.sv
// Throughput banks, update sweep and shadow port
// ----------------------------------------------------------------------------

module dls_thr_update (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Slot control
  input  logic        bank,
  input  logic        init_busy,
  input  logic        metric_read,
  input  logic [7:0]  ue_addr,
  input  logic        swap,
  output logic        thr_idle,

  // Report writes
  input  logic        update_valid,
  input  logic [7:0]  update_ue,
  input  logic        update_reset,
  input  logic [3:0]  update_weight,
  input  logic [14:0] update_initial,
  output logic        update_ready,

  // Update sweep
  input  logic        sweep_start,
  output logic        sweep_busy,
  output logic [7:0]  sweep_ue,
  input  logic [18:0] sweep_served,

  // Active word for the reciprocal, read registers behind the bank mux
  output logic [35:0] active_word,

  // Throughput SRAM pair
  output logic [1:0]  thr_ce,
  output logic [1:0]  thr_we,
  output logic [7:0]  thr_addr0,
  output logic [7:0]  thr_addr1,
  output logic [35:0] thr_wdata,
  input  logic [35:0] thr_rdata0,
  input  logic [35:0] thr_rdata1
);

  typedef enum logic [1:0] {
    PORT_FREE,
    PORT_READ,
    PORT_HOLD,
    PORT_WRITE
  } port_state_t;

  port_state_t  port_state;
  logic         op_sweep;
  logic [7:0]   op_ue;
  logic         op_reset;
  logic [3:0]   op_weight;
  logic [14:0]  op_initial;
  logic [18:0]  op_served;
  logic [35:0]  shadow_word;
  logic [31:0]  average;
  logic [31:0]  average_next;
  logic         sweep_run;
  logic         prefer_sweep;
  logic         pending_clk;
  logic [255:0] pending;
  logic         sweep_look;
  logic         sweep_fresh;
  logic         sweep_skip;
  logic         sweep_want;
  logic         port_open;
  logic         start_update;
  logic         start_sweep;
  logic         start;
  logic         active_read;
  logic         active_read_reg;

  // ==========================================================================
  // Shadow port arbitration
  // ==========================================================================

  // The pending bit of the sweep's UE is looked up a cycle ahead. A report
  // that sets it meanwhile holds the port for three cycles, so the bit is
  // fresh again before the sweep can next start.
  always_ff @(posedge clk) begin
    sweep_look  <= pending[sweep_ue];
    sweep_fresh <= !(sweep_start | start_sweep | sweep_skip);
  end

  // One whole read-modify-write at a time, so a report and the sweep on one
  // word never interleave. The next operation is taken in the cycle of the
  // last one's write, and reads the word one cycle later. Report writes and
  // sweep steps alternate when both wait.
  always_comb begin
    sweep_skip   = sweep_run & sweep_fresh & sweep_look;
    sweep_want   = sweep_run & sweep_fresh & !sweep_look;
    port_open    = (port_state == PORT_FREE) | (port_state == PORT_WRITE);
    update_ready = port_open & !(sweep_want & prefer_sweep);
    start_update = update_valid & update_ready;
    start_sweep  = port_open & sweep_want & !start_update;
    start        = start_update | start_sweep;
    thr_idle     = port_state == PORT_FREE;
    sweep_busy   = sweep_run | (!thr_idle & op_sweep);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_state   <= PORT_FREE;
      sweep_run    <= 1'b0;
      sweep_ue     <= '0;
      prefer_sweep <= 1'b0;
    end else begin
      case (port_state)
        PORT_READ: port_state <= PORT_HOLD;
        PORT_HOLD: port_state <= PORT_WRITE;
        default:   port_state <= start ? PORT_READ : PORT_FREE;
      endcase
      if (start_update) begin
        prefer_sweep <= 1'b1;
      end else if (start_sweep) begin
        prefer_sweep <= 1'b0;
      end
      if (sweep_start) begin
        sweep_run <= 1'b1;
      end else if (start_sweep | sweep_skip) begin
        sweep_ue  <= sweep_ue + 8'd1;
        sweep_run <= sweep_ue != 8'hFF;
      end
    end
  end

  // Operation words, loaded whenever an operation may start so that no
  // load enable waits for the arbitration
  always_ff @(posedge clk) begin
    if (port_open) begin
      op_sweep   <= start_sweep;
      op_ue      <= start_update ? update_ue : sweep_ue;
      op_reset   <= update_reset;
      op_weight  <= update_weight;
      op_initial <= update_initial;
      op_served  <= sweep_served;
    end
    if (port_state == PORT_HOLD) begin
      shadow_word <= bank ? thr_rdata0 : thr_rdata1;
      average     <= average_next;
    end
  end

  // --------------------------------------------------------------------------
  // Reset-pending map
  // --------------------------------------------------------------------------

  dls_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      ((start_update & update_reset) | swap | reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset | swap) begin
      pending <= '0;
    end else begin
      pending[update_ue] <= 1'b1;
    end
  end

  // ==========================================================================
  // Active word
  // ==========================================================================

  always_comb begin
    active_read = metric_read | start_sweep;
  end

  always_ff @(posedge clk) begin
    active_read_reg <= active_read;
    if (active_read_reg) begin
      active_word <= bank ? thr_rdata1 : thr_rdata0;
    end
  end

  // ==========================================================================
  // Write word
  // ==========================================================================

  logic [32:0] term_a;
  logic [32:0] term_b;
  logic [32:0] term_c;
  logic [32:0] save_sum;
  logic [31:0] save_carry;
  logic [32:0] total;
  logic [31:0] write_low;
  logic [3:0]  write_weight;

  // T - (T >> 6) + 4 S as one carry-save row and one adder. The subtrahend
  // goes in inverted, and its +1 fills the free low bit of the carry row.
  // Bit 32 of the total is the overflow, because the exact sum stays below
  // 2^33.
  always_comb begin
    term_a       = {1'b0, active_word[31:0]};
    term_b       = ~{7'd0, active_word[31:6]};
    term_c       = {12'd0, op_served, 2'b00};
    save_sum     = term_a ^ term_b ^ term_c;
    save_carry   = (term_a[31:0] & term_b[31:0]) | (term_a[31:0] & term_c[31:0]) | (term_b[31:0] & term_c[31:0]);
    total        = save_sum + {save_carry, 1'b1};
    average_next = total[32] ? 32'hFFFF_FFFF : total[31:0];
  end

  always_comb begin
    if (op_sweep) begin
      write_low    = average;
      write_weight = shadow_word[35:32];
    end else begin
      write_low    = op_reset ? {9'd0, op_initial, 8'd0} : shadow_word[31:0];
      write_weight = op_weight;
    end
    thr_wdata = init_busy ? 36'd0 : {write_weight, write_low};
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  logic       shadow_ce;
  logic       shadow_we;
  logic [7:0] active_addr;
  logic [7:0] shadow_addr;

  // The initialization writes zero into both banks at once
  always_comb begin
    shadow_we   = port_state == PORT_WRITE;
    shadow_ce   = (port_state == PORT_READ) | shadow_we;
    active_addr = sweep_run ? sweep_ue : ue_addr;
    shadow_addr = op_ue;
    thr_ce[0]   = init_busy | (bank ? shadow_ce : active_read);
    thr_ce[1]   = init_busy | (bank ? active_read : shadow_ce);
    thr_we[0]   = init_busy | (bank & shadow_we);
    thr_we[1]   = init_busy | (!bank & shadow_we);
    thr_addr0   = init_busy ? ue_addr : (bank ? shadow_addr : active_addr);
    thr_addr1   = init_busy ? ue_addr : (bank ? active_addr : shadow_addr);
  end

endmodule
