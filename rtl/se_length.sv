// =============================================================================
// se_length.sv
// Signed Exp-Golomb code length
// =============================================================================

module se_length (
  input  logic signed [10:0] value,
  output logic        [4:0]  length
);

  // The length is 2 * bitlength(|value|) + 1 for every value, -1024 included
  // (length 23). reach[i] tells whether |value| >= 2^i. It is formed from the
  // bits of value without negating it, because a negative value reaches 2^i
  // when its bits from i up are not all ones or its bits below i are all zero.
  logic [10:0] reach;
  logic [3:0]  width;

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      logic upper_ones;
      logic upper_zeros;
      logic lower_zeros;
      upper_ones  = 1'b1;
      upper_zeros = 1'b1;
      lower_zeros = 1'b1;
      for (int j = i; j < 10; j++) begin
        upper_ones  = upper_ones & value[j];
        upper_zeros = upper_zeros & ~value[j];
      end
      for (int j = 0; j < i; j++) begin
        lower_zeros = lower_zeros & ~value[j];
      end
      reach[i] = value[10] ? (~upper_ones | lower_zeros) : ~upper_zeros;
    end
  end

  // reach is a thermometer code, so its count is read off its edges.
  assign width[3] = reach[7];
  assign width[2] = reach[3] & ~reach[7];
  assign width[1] = (reach[1] & ~reach[3]) | (reach[5] & ~reach[7]) | reach[9];
  assign width[0] = (reach[0] & ~reach[1]) | (reach[2] & ~reach[3]) | (reach[4] & ~reach[5])
                  | (reach[6] & ~reach[7]) | (reach[8] & ~reach[9]) | reach[10];

  assign length = {width, 1'b1};

endmodule
