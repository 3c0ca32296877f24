// ----------------------------------------------------------------------------
// dls_cand_list.sv
// Best two candidates of one subband
// ----------------------------------------------------------------------------

module dls_cand_list (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        update,
  input  logic [28:0] metric,
  input  logic [7:0]  ue,
  input  logic [3:0]  cqi,
  output logic [41:0] cand1,
  output logic [41:0] cand2
);

  logic        first_valid;
  logic [40:0] first_entry;
  logic        second_valid;
  logic [40:0] second_entry;
  logic        above_first;
  logic        above_second;
  logic        take_first;
  logic        take_second;

  // Strict compares keep the earlier, lower UE on a tie
  always_comb begin
    above_first  = metric > first_entry[40:12];
    above_second = metric > second_entry[40:12];
    take_first   = update && (!first_valid || above_first);
    take_second  = update && !take_first && (!second_valid || above_second);
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= first_valid || update;
      second_valid <= second_valid || (take_first && first_valid) || take_second;
    end
  end

  // Entries, only meaningful while valid
  always_ff @(posedge clk) begin
    if (take_first) begin
      first_entry  <= {metric, ue, cqi};
      second_entry <= first_entry;
    end else if (take_second) begin
      second_entry <= {metric, ue, cqi};
    end
  end

  always_comb begin
    cand1 = {first_valid, first_entry};
    cand2 = {second_valid, second_entry};
  end

endmodule
