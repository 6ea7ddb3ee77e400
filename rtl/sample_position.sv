// Split of a sample position into its 12-sample word and the offset inside that word.
module sample_position (
  input  logic [10:0] x,
  output logic [7:0]  word,     // x div 12
  output logic [3:0]  offset,   // x mod 12
  output logic [6:0]  pair      // x div 24, the bank address of the word within its row
);

  // Both results come from x div 24 and x mod 24. The quotient of x div 8 by 3 is a constant
  // table, which maps to a mux tree of fewer logic levels than a multiplication by the
  // reciprocal. The remainder is found from the base-4 digit sum of x div 8, since 4 is 1 modulo
  // 3, so the word parity and the offset do not wait for the quotient.
  logic [7:0] eighth;
  logic [3:0] digit_sum;
  logic [1:0] third_rest;
  logic [4:0] rest24;
  logic       odd;

  assign eighth = x[10:3];

  logic [6:0] third [256];

  for (genvar v = 0; v < 256; v++) begin : g_third
    assign third[v] = 7'(v / 3);
  end

  assign pair = third[eighth];

  assign digit_sum = 4'(eighth[1:0]) + 4'(eighth[3:2]) + 4'(eighth[5:4]) + 4'(eighth[7:6]);

  always_comb begin
    case (digit_sum)
      4'd1, 4'd4, 4'd7, 4'd10: third_rest = 2'd1;
      4'd2, 4'd5, 4'd8, 4'd11: third_rest = 2'd2;
      default:                 third_rest = 2'd0;
    endcase
  end

  assign rest24 = {third_rest, x[2:0]};
  assign odd = rest24 >= 5'd12;
  assign offset = odd ? 4'(rest24 - 5'd12) : rest24[3:0];
  assign word = {pair, odd};

endmodule
