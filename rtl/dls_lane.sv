// ----------------------------------------------------------------------------
// dls_lane.sv
// Rate table, metric multiply and candidate lists
// ----------------------------------------------------------------------------

module dls_lane #(
  parameter int PHASES = 3
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  table_load,
  input  logic [319:0]          table_in,
  output logic [319:0]          table_out,
  input  logic                  pass_clear,
  input  logic                  in_valid,
  input  logic [1:0]            in_phase,
  input  logic [7:0]            in_ue,
  input  logic [3:0]            in_cqi,
  input  logic                  in_elig,
  input  logic [15:0]           recip_mant,
  input  logic [5:0]            recip_exp,
  output logic [PHASES*42-1:0]  cand1,
  output logic [PHASES*42-1:0]  cand2
);

  // Carry-save row counts, level by level
  localparam int TREE_LEVELS = 6;
  localparam int TREE_ROWS [TREE_LEVELS+1] = '{16, 11, 8, 6, 4, 3, 2};

  // --------------------------------------------------------------------------
  // Rate table copy
  // --------------------------------------------------------------------------

  logic         table_clk;
  logic [319:0] rate_table;

  dls_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load || reset),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Reset clears only the leading mantissa bit of each entry. That is
  // enough to read every rate as zero, and saves a gate on 300 flops.
  always_ff @(posedge table_clk) begin
    rate_table <= table_in;
    if (reset) begin
      for (int c = 0; c < 16; c++) begin
        rate_table[20*c+15] <= 1'b0;
      end
    end
  end

  always_comb begin
    table_out = rate_table;
  end

  // --------------------------------------------------------------------------
  // Stage 4: rate lookup
  // --------------------------------------------------------------------------

  logic [19:0] rate_entry;
  logic        s5_valid;
  logic [1:0]  s5_phase;
  logic [7:0]  s5_ue;
  logic [3:0]  s5_cqi;
  logic [15:0] s5_rate;
  logic [3:0]  s5_shift;
  logic [15:0] s5_recip;
  logic [5:0]  s5_exp;

  always_comb begin
    rate_entry = rate_table[20*in_cqi +: 20];
  end

  // A normalized rate is zero exactly when its top bit is clear
  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= in_valid && in_elig && rate_entry[15];
    end
  end

  always_ff @(posedge clk) begin
    s5_phase <= in_phase;
    s5_ue    <= in_ue;
    s5_cqi   <= in_cqi;
    s5_rate  <= rate_entry[15:0];
    s5_shift <= rate_entry[19:16];
    s5_recip <= recip_mant;
    s5_exp   <= recip_exp;
  end

  // --------------------------------------------------------------------------
  // Stage 5: partial products to two rows
  // --------------------------------------------------------------------------

  logic [TREE_LEVELS:0][15:0][31:0] tree;
  logic [31:7]                      sum_row;
  logic [31:7]                      carry_row;
  logic                             s6_valid;
  logic [1:0]                       s6_phase;
  logic [7:0]                       s6_ue;
  logic [3:0]                       s6_cqi;
  logic [31:7]                      s6_sum;
  logic [31:7]                      s6_carry;
  logic [3:0]                       s6_shift;
  logic [5:0]                       s6_exp;

  // Partial products
  always_comb begin
    tree = '0;
    for (int j = 0; j < 16; j++) begin
      tree[0][j] = {16'd0, s5_rate & {16{s5_recip[j]}}} << j;
    end

    // Full-adder levels, three rows in and two out
    for (int level = 0; level < TREE_LEVELS; level++) begin
      for (int g = 0; g < TREE_ROWS[level] / 3; g++) begin
        tree[level+1][2*g] = tree[level][3*g] ^ tree[level][3*g+1] ^ tree[level][3*g+2];
        tree[level+1][2*g+1] = ((tree[level][3*g] & tree[level][3*g+1])
                              | (tree[level][3*g] & tree[level][3*g+2])
                              | (tree[level][3*g+1] & tree[level][3*g+2])) << 1;
      end
      for (int j = 3 * (TREE_ROWS[level] / 3); j < TREE_ROWS[level]; j++) begin
        tree[level+1][j-TREE_ROWS[level]/3] = tree[level][j];
      end
    end

    // Columns 6:0 leave the tree with at most one bit each, for every value
    // of the low seven bits of both operands, so they never carry into bit
    // 7 and are dropped.
    sum_row   = tree[TREE_LEVELS][0][31:7];
    carry_row = tree[TREE_LEVELS][1][31:7];
  end

  // Later valid bits need no reset: s5_valid flushes them while the
  // reset is held, which is far longer than the pipeline.
  always_ff @(posedge clk) begin
    s6_valid     <= s5_valid;
    s6_phase     <= s5_phase;
    s6_ue        <= s5_ue;
    s6_cqi       <= s5_cqi;
    s6_sum       <= sum_row;
    s6_carry     <= carry_row;
    s6_shift     <= s5_shift;
    s6_exp       <= s5_exp;
  end

  // --------------------------------------------------------------------------
  // Stage 6: final add, normalize, exponent
  // --------------------------------------------------------------------------

  logic [31:7]               product;
  logic [23:0]               mantissa;
  logic [4:0]                exponent_plain;
  logic [4:0]                exponent_carry;
  logic [4:0]                exponent;
  logic [PHASES-1:0]         s7_update;
  logic [28:0]               s7_metric;
  logic [7:0]                s7_ue;
  logic [3:0]                s7_cqi;

  // Exponent limited to 0..31
  function automatic logic [4:0] limit_exponent(input logic [6:0] value, input logic [3:0] shift);
    logic [6:0] difference;
    difference = value - {3'd0, shift};
    if (value <= {3'd0, shift}) begin
      return 5'd0;
    end else if (difference > 7'd31) begin
      return 5'd31;
    end else begin
      return difference[4:0];
    end
  endfunction

  // Both exponents are ready before the product's top bit picks one
  always_comb begin
    product        = s6_sum + s6_carry;
    exponent_plain = limit_exponent({1'b0, s6_exp}, s6_shift);
    exponent_carry = limit_exponent({1'b0, s6_exp} + 7'd1, s6_shift);
    if (product[31]) begin
      mantissa = product[31:8];
      exponent = exponent_carry;
    end else begin
      mantissa = product[30:7];
      exponent = exponent_plain;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PHASES; p++) begin
      s7_update[p] <= s6_valid && (s6_phase == 2'(p));
    end
    s7_metric <= {exponent, mantissa};
    s7_ue     <= s6_ue;
    s7_cqi    <= s6_cqi;
  end

  // --------------------------------------------------------------------------
  // Stage 7: candidate lists, one per phase
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    logic list_clk;

    dls_clock_gate u_list_gate (
      .clk         (clk),
      .enable      (s7_update[p] || pass_clear || reset),
      .test_enable (scan_en),
      .gated_clk   (list_clk)
    );

    dls_cand_list u_list (
      .clk    (list_clk),
      .reset  (reset),
      .clear  (pass_clear),
      .update (s7_update[p]),
      .metric (s7_metric),
      .ue     (s7_ue),
      .cqi    (s7_cqi),
      .cand1  (cand1[42*p +: 42]),
      .cand2  (cand2[42*p +: 42])
    );
  end

endmodule
