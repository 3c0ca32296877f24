// ----------------------------------------------------------------------------
// dls_recip.sv
// Reciprocal of the throughput with QoS weight
// ----------------------------------------------------------------------------

module dls_recip (
  input  logic        clk,
  input  logic [31:0] thr,
  input  logic [3:0]  weight,
  output logic [15:0] mant,
  output logic [5:0]  exponent
);

  // RECIP[i] = floor((2^22 - 1) / (64 + i)), i = 0..63
  localparam logic [15:0] RECIP [64] = '{
    16'd65535, 16'd64527, 16'd63550, 16'd62601, 16'd61680, 16'd60787, 16'd59918, 16'd59074,
    16'd58254, 16'd57456, 16'd56679, 16'd55924, 16'd55188, 16'd54471, 16'd53773, 16'd53092,
    16'd52428, 16'd51781, 16'd51150, 16'd50533, 16'd49932, 16'd49344, 16'd48770, 16'd48210,
    16'd47662, 16'd47127, 16'd46603, 16'd46091, 16'd45590, 16'd45100, 16'd44620, 16'd44150,
    16'd43690, 16'd43240, 16'd42799, 16'd42366, 16'd41943, 16'd41527, 16'd41120, 16'd40721,
    16'd40329, 16'd39945, 16'd39568, 16'd39199, 16'd38836, 16'd38479, 16'd38130, 16'd37786,
    16'd37449, 16'd37117, 16'd36792, 16'd36472, 16'd36157, 16'd35848, 16'd35544, 16'd35246,
    16'd34952, 16'd34663, 16'd34379, 16'd34100, 16'd33825, 16'd33554, 16'd33288, 16'd33026
  };

  // --------------------------------------------------------------------------
  // Leading-one detect
  // --------------------------------------------------------------------------

  logic [4:0]  lead_zeros;
  logic [4:0]  norm_zeros;
  logic [30:0] norm_thr;
  logic [3:0]  norm_weight;

  // A zero throughput gives 31 leading zeros and an all-zero index, which
  // is the result for a throughput of 1.
  always_comb begin
    lead_zeros = 5'd31;
    for (int b = 0; b < 32; b++) begin
      if (thr[b]) begin
        lead_zeros = 5'(31 - b);
      end
    end
  end

  // The leading one never reaches the index, so bit 31 is not kept
  always_ff @(posedge clk) begin
    norm_zeros  <= lead_zeros;
    norm_thr    <= thr[30:0];
    norm_weight <= weight;
  end

  // --------------------------------------------------------------------------
  // Normalize, table and exponent
  // --------------------------------------------------------------------------

  logic [5:0]  index;
  logic [14:0] fraction;

  always_comb begin
    index = 6'((norm_thr << norm_zeros) >> 25);
  end

  always_ff @(posedge clk) begin
    fraction <= RECIP[index][14:0];
    exponent <= {1'b0, norm_zeros} + {2'd0, norm_weight};
  end

  // Every entry has bit 15 set, so only the bits below it are stored
  always_comb begin
    mant = {1'b1, fraction};
  end

endmodule
