// Split of a sample position into its 12-sample word and the offset inside that word.
module sample_position (
  input  logic [10:0] x,
  output logic [7:0]  word,     // x div 12
  output logic [3:0]  offset,   // x mod 12
  output logic [6:0]  pair      // x div 24, the bank address of the word within its row
);

  // Both results come from x div 24 and x mod 24. The quotient and remainder of x div 8 by 3 are
  // two constant tables of the same eight bits, so the word parity and the offset do not wait
  // for the quotient. The offset keeps x[1:0] as it is, because 12 is a multiple of 4.
  logic [7:0] eighth;
  logic [1:0] third_rest;
  logic [2:0] quarter;        // x div 4 mod 6
  logic [1:0] quarter_rest;   // x div 4 mod 3
  logic       odd;

  assign eighth = x[10:3];

  logic [6:0] third [256];
  logic [1:0] rest [256];

  for (genvar v = 0; v < 256; v++) begin : g_third
    assign third[v] = 7'(v / 3);
    assign rest[v] = 2'(v % 3);
  end

  assign pair = third[eighth];
  assign third_rest = rest[eighth];

  assign quarter = {third_rest, x[2]};

  always_comb begin
    case (quarter)
      3'b000:  quarter_rest = 2'd0;
      3'b001:  quarter_rest = 2'd1;
      3'b010:  quarter_rest = 2'd2;
      3'b011:  quarter_rest = 2'd0;
      3'b100:  quarter_rest = 2'd1;
      default: quarter_rest = 2'd2;
    endcase
  end

  assign odd = quarter >= 3'd3;
  assign offset = {quarter_rest, x[1:0]};
  assign word = {pair, odd};

endmodule
