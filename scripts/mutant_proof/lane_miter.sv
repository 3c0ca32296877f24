// ----------------------------------------------------------------------------
// lane_miter.sv
// Two lane tiles fed rate tables that differ as the staging copy may
// ----------------------------------------------------------------------------

module lane_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         table_load,
  input  logic [319:0] table_in,
  input  logic         table_flip,
  input  logic         pass_clear,
  input  logic         in_valid,
  input  logic [1:0]   in_phase,
  input  logic [7:0]   in_ue,
  input  logic [3:0]   in_cqi,
  input  logic         in_elig,
  input  logic [15:0]  recip_mant,
  input  logic [5:0]   recip_exp
);

  // The gate copy sees the shift of entry 10 changed wherever its mantissa
  // is zero, as the mutated staging copy can show it
  logic [319:0] gate_table_in;

  always_comb begin
    gate_table_in      = table_in;
    gate_table_in[217] = table_in[217] ^ (table_flip && table_in[215:200] == 16'd0);
  end

  logic [319:0] gold_table_out;
  logic [83:0]  gold_cand1;
  logic [83:0]  gold_cand2;
  logic [319:0] gate_table_out;
  logic [83:0]  gate_cand1;
  logic [83:0]  gate_cand2;

  gold_cut u_gold (
    .clk (clk), .reset (reset), .scan_en (scan_en), .table_load (table_load),
    .table_in (table_in), .table_out (gold_table_out), .pass_clear (pass_clear),
    .in_valid (in_valid), .in_phase (in_phase), .in_ue (in_ue), .in_cqi (in_cqi),
    .in_elig (in_elig), .recip_mant (recip_mant), .recip_exp (recip_exp),
    .cand1 (gold_cand1), .cand2 (gold_cand2)
  );

  gate_cut u_gate (
    .clk (clk), .reset (reset), .scan_en (scan_en), .table_load (table_load),
    .table_in (gate_table_in), .table_out (gate_table_out), .pass_clear (pass_clear),
    .in_valid (in_valid), .in_phase (in_phase), .in_ue (in_ue), .in_cqi (in_cqi),
    .in_elig (in_elig), .recip_mant (recip_mant), .recip_exp (recip_exp),
    .cand1 (gate_cand1), .cand2 (gate_cand2)
  );

  logic [319:0] table_difference;
  logic         table_related;

  always_comb begin
    table_difference = gold_table_out ^ gate_table_out;
    table_related    = (table_difference & ~(320'd1 << 217)) == '0
                       && (!table_difference[217] || gold_table_out[215:200] == 16'd0);
  end

  always @* begin
    if ($initstate) begin
      assume (!clk);
    end
    assert (gold_cand1 == gate_cand1 && gold_cand2 == gate_cand2 && table_related);
  end

endmodule
