// Shifts a pseudo-random pattern through the scan chains of one clock and checks every output.
module scan_shift_check #(
  parameter int    CHAINS = 8,
  parameter int    FIRST = 0,              // scan port index of chain 0 of this group
  parameter string CLOCK_NAME = "core_clk"
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failures
);

  // Bits compared after the pattern has come through, so that no other delay can match by chance.
  localparam int WINDOW = 256;

  int             expected_length [CHAINS];
  int             expected_polarity [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  logic [31:0]    lfsr [CHAINS];

  // CHAIN TABLE
  // Lines of index, flops and polarity (1 where the output is the inverted input), from the database.
  function automatic void read_table();
    string path;
    int    file;
    int    index;
    int    length;
    int    polarity;
    for (int c = 0; c < CHAINS; c++) begin
      expected_length[c] = -1;
      expected_polarity[c] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift_check: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_check: cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", index, length, polarity) == 3) begin
      if (index >= FIRST && index < FIRST + CHAINS) begin
        expected_length[index - FIRST] = length;
        expected_polarity[index - FIRST] = polarity;
      end
    end
    $fclose(file);
  endfunction

  // PATTERN
  // A 32-bit Galois LFSR for each chain, each from its own seed, so that a chain that ends on
  // another chain's output cannot match.
  function automatic logic [CHAINS-1:0] next_bits();
    logic [CHAINS-1:0] bits;
    for (int c = 0; c < CHAINS; c++) begin
      bits[c] = lfsr[c][0];
      lfsr[c] = {1'b0, lfsr[c][31:1]} ^ (lfsr[c][0] ? 32'h8020_0003 : 32'h0);
    end
    return bits;
  endfunction

  // The smallest delay at which the output repeats the input over the rest of the run, with its
  // polarity, or -1.
  function automatic void measure(input int c, input int cycles, output int delay, output int polarity);
    delay = -1;
    polarity = 0;
    for (int d = 0; d + WINDOW <= cycles && delay < 0; d++) begin
      for (int p = 0; p < 2 && delay < 0; p++) begin
        bit match;
        match = 1'b1;
        for (int t = d; t < cycles && match; t++) begin
          if (seen[t][c] !== (sent[t - d][c] ^ 1'(p))) begin
            match = 1'b0;
          end
        end
        if (match) begin
          delay = d;
          polarity = p;
        end
      end
    end
  endfunction

  initial begin
    int longest;
    int cycles;
    int ones;
    int changes;
    int delay;
    int polarity;

    scan_in = '0;
    done = 1'b0;
    failures = 0;
    read_table();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1ACE_B00C ^ (32'(FIRST + c + 1) * 32'h9E37_79B9);
      if (expected_length[c] > longest) begin
        longest = expected_length[c];
      end
    end

    // Twice the longest chain, so that a cut that joins two chains into a longer one is still
    // measured.
    cycles = 2 * longest + WINDOW;
    wait (start);

    // SHIFT
    // The output is sampled at the falling edge ahead of the next input bit, so a chain of n
    // flops returns bit t at sample t + n.
    for (int t = 0; t < cycles; t++) begin
      logic [CHAINS-1:0] bits;
      @(negedge clk);
      seen.push_back(scan_out);
      bits = next_bits();
      scan_in = bits;
      sent.push_back(bits);
    end

    // CHECK
    for (int c = 0; c < CHAINS; c++) begin
      string verdict;
      ones = 0;
      changes = 0;
      for (int t = 0; t < cycles; t++) begin
        ones += int'(sent[t][c]);
        if (t > 0 && sent[t][c] != sent[t - 1][c]) begin
          changes++;
        end
      end
      measure(c, cycles, delay, polarity);
      verdict = "PASS";
      if (expected_length[c] < 0 || delay != expected_length[c] || polarity != expected_polarity[c]) begin
        verdict = "FAIL";
        failures++;
      end
      $display("chain %2d  %-8s  length %5d  database %5d  inverted %0d/%0d  ones %0d of %0d  changes %0d  %s",
               FIRST + c, CLOCK_NAME, delay, expected_length[c], polarity, expected_polarity[c],
               ones, cycles, changes, verdict);
    end
    done = 1'b1;
  end

endmodule
