// ----------------------------------------------------------------------------
// dls_sequencer.sv
// Retransmissions, subband ranking and grant assignment
// ----------------------------------------------------------------------------

module dls_sequencer (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // Slot control
  input  logic          swap,
  input  logic [15:0]   slot_count,
  input  logic          pass_done,
  output logic          pass_start,

  // Candidate lists by subband, and the lanes' rate table
  input  logic [755:0]  cand1,
  input  logic [233:0]  cand2,
  input  logic [319:0]  rate_table,

  // Drained mask and buffer lookup
  output logic [255:0]  drained,
  output logic          buffer_lookup,
  output logic [7:0]    buffer_lookup_ue,
  input  logic [23:0]   buffer_word,

  // Grant FIFO
  output logic          grant_valid,
  output logic          grant_last,
  output logic [63:0]   grant_data,
  input  logic          grant_ready,

  // Update sweep
  output logic          sweep_start,
  input  logic [7:0]    sweep_ue,
  output logic [18:0]   sweep_served,

  // Retransmission queue
  input  logic          push_valid,
  input  logic [27:0]   push_entry,
  output logic          push_ready,
  output logic          rtx_drop_event,
  output logic [6:0]    rtx_level,
  output logic          rtx_ce,
  output logic          rtx_we,
  output logic [5:0]    rtx_addr,
  output logic [27:0]   rtx_wdata,
  input  logic [27:0]   rtx_rdata
);

  localparam int SUBBANDS = 18;

  typedef enum logic [3:0] {
    IDLE,
    WAIT_PASS,
    RANK,
    CHECK,
    PICK,
    BUFFER,
    SIZE,
    GRANT,
    END_PASS,
    END_SLOT
  } state_t;

  typedef enum logic [1:0] {
    QUEUE_IDLE,
    QUEUE_READ,
    QUEUE_WAIT,
    QUEUE_SERVE
  } queue_state_t;

  state_t               state;
  queue_state_t         queue_state;
  logic [SUBBANDS-1:0]  taken;
  logic [4:0]           grant_count;
  logic [2:0]           pass_number;
  logic                 pass_seen;

  // Candidate fields by subband
  logic [SUBBANDS-1:0]       first_valid;
  logic [SUBBANDS-1:0][28:0] first_metric;
  logic [SUBBANDS-1:0][7:0]  first_ue;
  logic [SUBBANDS-1:0][3:0]  first_cqi;
  logic [SUBBANDS-1:0]       second_valid;
  logic [SUBBANDS-1:0][7:0]  second_ue;
  logic [SUBBANDS-1:0][3:0]  second_cqi;

  always_comb begin
    for (int s = 0; s < SUBBANDS; s++) begin
      first_valid[s]  = cand1[42*s+41];
      first_metric[s] = cand1[42*s+12 +: 29];
      first_ue[s]     = cand1[42*s+4 +: 8];
      first_cqi[s]    = cand1[42*s +: 4];
      second_valid[s] = cand2[13*s+12];
      second_ue[s]    = cand2[13*s+4 +: 8];
      second_cqi[s]   = cand2[13*s +: 4];
    end
  end

  // ==========================================================================
  // Retransmission queue
  // ==========================================================================

  logic [5:0]          queue_head;
  logic [5:0]          queue_tail;
  logic [6:0]          queue_count;
  logic [6:0]          service_left;
  logic                service_busy;
  logic [27:0]         entry;
  logic [SUBBANDS-1:0] entry_subband;
  logic                entry_free;
  logic                rtx_grant;
  logic                requeue;
  logic                entry_done;
  logic                push;
  logic                push_drop;

  // Pushes wait while the entries present at the swap are served, so a
  // requeued entry always finds room and keeps its place
  always_comb begin
    push_ready     = !service_busy;
    push           = push_valid & push_ready;
    push_drop      = (push_entry[19:15] > 5'd17) | queue_count[6];
    rtx_drop_event = push & push_drop;
    for (int s = 0; s < SUBBANDS; s++) begin
      entry_subband[s] = entry[19:15] == 5'(s);
    end
    entry_free     = (taken & entry_subband) == '0;
    rtx_grant      = (queue_state == QUEUE_SERVE) & entry_free;
    requeue        = (queue_state == QUEUE_SERVE) & !entry_free;
    entry_done     = requeue | (rtx_grant & grant_ready);
    rtx_level      = queue_count;
  end

  always_comb begin
    rtx_ce    = (queue_state == QUEUE_READ) | requeue | (push & !push_drop);
    rtx_we    = requeue | (push & !push_drop);
    rtx_addr  = (queue_state == QUEUE_READ) ? queue_head : queue_tail;
    rtx_wdata = requeue ? entry : push_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_state  <= QUEUE_IDLE;
      queue_head   <= '0;
      queue_tail   <= '0;
      queue_count  <= '0;
      service_busy <= 1'b0;
    end else begin
      case (queue_state)
        QUEUE_IDLE: begin
          if (swap & (queue_count != 7'd0)) begin
            queue_state  <= QUEUE_READ;
            service_busy <= 1'b1;
          end
        end
        QUEUE_READ: queue_state <= QUEUE_WAIT;
        QUEUE_WAIT: queue_state <= QUEUE_SERVE;
        default: begin
          if (entry_done) begin
            queue_state  <= (service_left == 7'd1) ? QUEUE_IDLE : QUEUE_READ;
            service_busy <= service_left != 7'd1;
          end
        end
      endcase
      if (entry_done) begin
        queue_head <= queue_head + 6'd1;
      end
      if (requeue | (push & !push_drop)) begin
        queue_tail <= queue_tail + 6'd1;
      end
      if (rtx_grant & grant_ready) begin
        queue_count <= queue_count - 7'd1;
      end else if (push & !push_drop) begin
        queue_count <= queue_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      service_left <= queue_count;
    end else if (entry_done) begin
      service_left <= service_left - 7'd1;
    end
    if (queue_state == QUEUE_WAIT) begin
      entry <= rtx_rdata;
    end
  end

  // ==========================================================================
  // Ranking
  // ==========================================================================

  // Each cycle one subband's candidate-1 metric is compared with all
  // others. Its rank is the number of ranked subbands ahead of it: a higher
  // metric, or an equal one on a lower subband.
  logic [SUBBANDS-1:0]      open;
  logic [SUBBANDS-1:0]      ranked;
  logic [SUBBANDS-1:0]      todo;
  logic [SUBBANDS-1:0]      todo_below;
  logic [SUBBANDS-1:0]      pick;
  logic [28:0]              pick_metric;
  logic                     rank_valid;
  logic [28:0]              compare_metric;
  logic [SUBBANDS-1:0]      compare_lower;
  logic [SUBBANDS-1:0]      compare_pick;
  logic                     count_valid;
  logic [SUBBANDS-1:0]      ahead;
  logic [SUBBANDS-1:0]      count_pick;
  logic [SUBBANDS-1:0]      ahead_now;
  logic [4:0]               ahead_count;
  logic [SUBBANDS-1:0][4:0] rank;
  logic                     rank_busy;

  always_comb begin
    open = ~taken & first_valid;
  end

  // Lowest subband still to rank
  always_comb begin
    todo_below = '0;
    for (int s = 1; s < SUBBANDS; s++) begin
      todo_below[s] = todo_below[s-1] | todo[s-1];
    end
    pick        = todo & ~todo_below;
    pick_metric = '0;
    for (int s = 0; s < SUBBANDS; s++) begin
      if (pick[s]) begin
        pick_metric = first_metric[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    rank_valid     <= (state == RANK) & (todo != '0);
    compare_metric <= pick_metric;
    compare_lower  <= ~(todo_below | pick);
    compare_pick   <= pick;
    count_valid    <= rank_valid;
    ahead          <= ahead_now;
    count_pick     <= compare_pick;
  end

  // The lower-subband bit under the metric turns the tie rule into one
  // 30-bit compare
  always_comb begin
    for (int s = 0; s < SUBBANDS; s++) begin
      ahead_now[s] = ranked[s] & ({first_metric[s], compare_lower[s]} > {compare_metric, 1'b0});
    end
    ahead_count = '0;
    for (int s = 0; s < SUBBANDS; s++) begin
      ahead_count = ahead_count + 5'(ahead[s]);
    end
    rank_busy = (todo != '0) | rank_valid | count_valid;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBBANDS; s++) begin
      if (count_valid & count_pick[s]) begin
        rank[s] <= ahead_count;
      end
    end
  end

  // ==========================================================================
  // Assignment
  // ==========================================================================

  // Subband of the next rank. Its match is registered one cycle ahead of
  // the step that takes it, which keeps the rank compare off the step
  // registers.
  logic [4:0]          rank_index;
  logic [4:0]          want_rank;
  logic [SUBBANDS-1:0] next_match;
  logic                rank_done;
  logic                found;
  logic [4:0]          match_subband;
  logic [7:0]          match_first_ue;
  logic [3:0]          match_first_cqi;
  logic                match_second_valid;
  logic [7:0]          match_second_ue;
  logic [3:0]          match_second_cqi;

  always_comb begin
    want_rank = (state == RANK) ? 5'd0 : rank_index + 5'd1;
  end

  always_ff @(posedge clk) begin
    rank_done <= (state == RANK) & !rank_busy;
    for (int s = 0; s < SUBBANDS; s++) begin
      next_match[s] <= ranked[s] & (rank[s] == want_rank);
    end
  end

  always_comb begin
    match_subband      = '0;
    match_first_ue     = '0;
    match_first_cqi    = '0;
    match_second_valid = 1'b0;
    match_second_ue    = '0;
    match_second_cqi   = '0;
    for (int s = 0; s < SUBBANDS; s++) begin
      if (next_match[s]) begin
        match_subband      = 5'(s);
        match_first_ue     = first_ue[s];
        match_first_cqi    = first_cqi[s];
        match_second_valid = second_valid[s];
        match_second_ue    = second_ue[s];
        match_second_cqi   = second_cqi[s];
      end
    end
    found = next_match != '0;
  end

  // Step registers
  logic [4:0]                subband;
  logic [7:0]                first_step_ue;
  logic [3:0]                first_step_cqi;
  logic                      second_step_valid;
  logic [7:0]                second_step_ue;
  logic [3:0]                second_step_cqi;
  logic                      first_drained;
  logic                      second_drained;
  logic [19:0]               first_rate;
  logic [19:0]               second_rate;
  logic [SUBBANDS-1:0]       first_hit_now;
  logic [SUBBANDS-1:0]       second_hit_now;
  logic [SUBBANDS-1:0]       first_hit;
  logic [SUBBANDS-1:0]       second_hit;
  logic                      use_first;
  logic                      use_second;
  logic [7:0]                winner_ue_now;
  logic [3:0]                winner_cqi_now;
  logic [14:0]               first_estimate;
  logic [14:0]               second_estimate;
  logic [14:0]               estimate_now;
  logic [SUBBANDS-1:0]       hit_now;
  logic [23:0]               remaining_now;
  logic [18:0]               served_now;
  logic [7:0]                winner_ue;
  logic [3:0]                winner_cqi;
  logic [14:0]               estimate;
  logic [SUBBANDS-1:0]       hit;
  logic                      hit_any;
  logic [23:0]               remaining_hit;
  logic [18:0]               served_prior;
  logic [23:0]               remaining;
  logic                      more;
  logic [14:0]               grant_bytes;
  logic [23:0]               remaining_after;
  logic [18:0]               served_sum;
  logic                      drains;
  logic                      advance;

  // Served table
  logic [SUBBANDS-1:0]       served_valid;
  logic [SUBBANDS-1:0][7:0]  served_ue;
  logic [SUBBANDS-1:0][23:0] served_remaining;
  logic [SUBBANDS-1:0][18:0] served_bytes;
  logic [SUBBANDS-1:0]       served_drained;
  logic [4:0]                served_count;

  // Check: served-table hits and rate entries of both candidates. A UE is
  // drained exactly when its served entry has no bytes left, so the hit
  // gives the drained bit without a 256-way lookup.
  always_comb begin
    for (int i = 0; i < SUBBANDS; i++) begin
      first_hit_now[i]  = served_valid[i] & (served_ue[i] == first_step_ue);
      second_hit_now[i] = served_valid[i] & (served_ue[i] == second_step_ue);
    end
  end

  // Bytes a grant of this subband may carry at a rate entry
  function automatic logic [14:0] grant_estimate(input logic [19:0] rate_entry, input logic last_subband);
    logic [15:0] rate;
    rate = rate_entry[15:0] >> rate_entry[19:16];
    if (last_subband) begin
      return 15'(({1'b0, rate} + 17'd63) >> 6);
    end
    return 15'(({1'b0, rate} + 17'd3) >> 2);
  endfunction

  // Pick: candidate 1, else candidate 2, else no grant
  always_comb begin
    use_first       = !first_drained;
    use_second      = first_drained & second_step_valid & !second_drained;
    winner_ue_now   = use_first ? first_step_ue : second_step_ue;
    winner_cqi_now  = use_first ? first_step_cqi : second_step_cqi;
    hit_now         = use_first ? first_hit : second_hit;
    first_estimate  = grant_estimate(first_rate, subband == 5'd17);
    second_estimate = grant_estimate(second_rate, subband == 5'd17);
    estimate_now    = use_first ? first_estimate : second_estimate;
    remaining_now   = '0;
    served_now      = '0;
    for (int i = 0; i < SUBBANDS; i++) begin
      if (hit_now[i]) begin
        remaining_now = served_remaining[i];
        served_now    = served_bytes[i];
      end
    end
    buffer_lookup    = (state == PICK) & (use_first | use_second);
    buffer_lookup_ue = winner_ue_now;
  end

  // Size: the remaining bytes come from the served table, or from the
  // active buffer word at a UE's first grant
  always_comb begin
    remaining = hit_any ? remaining_hit : buffer_word;
    more      = remaining > {9'd0, estimate};
  end

  // A step moves on after a grant, or at once when both candidates are
  // drained
  always_comb begin
    advance = ((state == PICK) & !use_first & !use_second)
            | ((state == GRANT) & grant_ready)
            | ((state == RANK) & rank_done);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rank_index        <= want_rank;
      subband           <= match_subband;
      first_step_ue     <= match_first_ue;
      first_step_cqi    <= match_first_cqi;
      second_step_valid <= match_second_valid;
      second_step_ue    <= match_second_ue;
      second_step_cqi   <= match_second_cqi;
    end
    if (state == CHECK) begin
      first_drained  <= (first_hit_now & served_drained) != '0;
      second_drained <= (second_hit_now & served_drained) != '0;
      first_rate     <= rate_table[20*first_step_cqi +: 20];
      second_rate    <= rate_table[20*second_step_cqi +: 20];
      first_hit      <= first_hit_now;
      second_hit     <= second_hit_now;
    end
    if (state == PICK) begin
      winner_ue     <= winner_ue_now;
      winner_cqi    <= winner_cqi_now;
      estimate      <= estimate_now;
      hit           <= hit_now;
      hit_any       <= hit_now != '0;
      remaining_hit <= remaining_now;
      served_prior  <= served_now;
    end
    if (state == SIZE) begin
      grant_bytes     <= more ? estimate : remaining[14:0];
      remaining_after <= more ? remaining - {9'd0, estimate} : 24'd0;
      drains          <= !more;
    end
  end

  // --------------------------------------------------------------------------
  // Decision sequence
  // --------------------------------------------------------------------------

  always_comb begin
    pass_start  = (state == END_PASS) & (taken != '1) & (pass_number != 3'd4);
    sweep_start = (state == END_SLOT) & grant_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      taken       <= '0;
      grant_count <= '0;
      pass_number <= '0;
      pass_seen   <= 1'b0;
      ranked      <= '0;
      todo        <= '0;
    end else begin
      if (swap | pass_start) begin
        pass_seen <= 1'b0;
      end else if (pass_done) begin
        pass_seen <= 1'b1;
      end
      if (state == RANK) begin
        todo <= todo & ~pick;
      end

      case (state)
        IDLE: begin
          if (swap) begin
            state       <= WAIT_PASS;
            taken       <= '0;
            grant_count <= '0;
            pass_number <= 3'd1;
          end
        end
        WAIT_PASS: begin
          if (pass_seen & !service_busy) begin
            state  <= (open == '0) ? END_SLOT : RANK;
            ranked <= open;
            todo   <= open;
          end
        end
        CHECK:    state <= PICK;
        PICK:     state <= advance ? (found ? CHECK : END_PASS) : ((hit_now != '0) ? SIZE : BUFFER);
        BUFFER:   state <= SIZE;
        SIZE:     state <= GRANT;
        END_PASS: begin
          if (pass_start) begin
            state       <= WAIT_PASS;
            pass_number <= pass_number + 3'd1;
          end else begin
            state <= END_SLOT;
          end
        end
        END_SLOT: begin
          if (grant_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          if (advance) begin
            state <= found ? CHECK : END_PASS;
          end
        end
      endcase

      if (rtx_grant & grant_ready) begin
        taken       <= taken | entry_subband;
        grant_count <= grant_count + 5'd1;
      end
      if ((state == GRANT) & grant_ready) begin
        taken[subband] <= 1'b1;
        grant_count    <= grant_count + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grant beats
  // --------------------------------------------------------------------------

  always_comb begin
    grant_valid = rtx_grant | (state == GRANT) | (state == END_SLOT);
    grant_last  = state == END_SLOT;
    if (state == END_SLOT) begin
      grant_data = {2'd2, slot_count, grant_count, pass_number, 38'd0};
    end else if (state == GRANT) begin
      grant_data = {2'd0, subband, winner_ue, winner_cqi, 4'd0, pass_number, 22'd0, 1'b0, grant_bytes};
    end else begin
      grant_data = {2'd1, entry[19:15], entry[27:20], 4'd0, entry[14:11], 3'd0, 22'd0, 1'b0, entry[10:0], 4'd0};
    end
  end

  // ==========================================================================
  // Served table and drained mask
  // ==========================================================================

  logic                table_write;
  logic                table_clk;
  logic [SUBBANDS-1:0] write_slot;
  logic                drained_clk;

  always_comb begin
    table_write = (state == GRANT) & grant_ready;
    served_sum  = served_prior + {4'd0, grant_bytes};
    for (int i = 0; i < SUBBANDS; i++) begin
      write_slot[i] = hit_any ? hit[i] : (served_count == 5'(i));
    end
  end

  dls_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write | swap | reset),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (reset | swap) begin
      served_valid <= '0;
      served_count <= '0;
    end else begin
      for (int i = 0; i < SUBBANDS; i++) begin
        if (write_slot[i]) begin
          served_valid[i] <= 1'b1;
        end
      end
      if (!hit_any) begin
        served_count <= served_count + 5'd1;
      end
    end
  end

  always_ff @(posedge table_clk) begin
    for (int i = 0; i < SUBBANDS; i++) begin
      if (table_write & write_slot[i]) begin
        served_ue[i]        <= winner_ue;
        served_remaining[i] <= remaining_after;
        served_bytes[i]     <= served_sum;
        served_drained[i]   <= drains;
      end
    end
  end

  dls_clock_gate u_drained_gate (
    .clk         (clk),
    .enable      ((table_write & drains) | swap | reset),
    .test_enable (scan_en),
    .gated_clk   (drained_clk)
  );

  always_ff @(posedge drained_clk) begin
    if (reset | swap) begin
      drained <= '0;
    end else begin
      drained[winner_ue] <= 1'b1;
    end
  end

  // Served bytes of the sweep's UE
  always_comb begin
    sweep_served = '0;
    for (int i = 0; i < SUBBANDS; i++) begin
      if (served_valid[i] & (served_ue[i] == sweep_ue)) begin
        sweep_served = served_bytes[i];
      end
    end
  end

endmodule
