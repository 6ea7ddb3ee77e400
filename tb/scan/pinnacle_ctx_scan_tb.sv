// Scan shift bench of the top netlist with four copies of the partition netlist.
module pinnacle_ctx_scan_tb;

  logic        core_clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        start = 1'b0;
  logic [32:0] core_scan_in;
  logic        apb_scan_in;
  logic [33:0] scan_in;
  logic [33:0] scan_out;
  logic        core_done;
  logic        apb_done;
  int          core_failures;
  int          apb_failures;

  // Both clocks at the shift period, the APB clock a quarter period later, since the two are
  // asynchronous.
  always #5ns core_clk = ~core_clk;

  initial begin
    #2.5ns;
    forever #5ns apb_pclk = ~apb_pclk;
  end

  assign scan_in = {apb_scan_in, core_scan_in};

  // DESIGN
  // Functional inputs are left open. In shift every flop takes SI and every clock gate is open, so
  // their values never reach a chain.
  pinnacle_ctx dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHECKERS
  // Chains 0 to 31 run through the partitions and 32 through the top, all on core_clk. Chain 33
  // is the top's APB chain.
  scan_shift_check #(
    .CHAINS     (33),
    .FIRST      (0),
    .CLOCK_NAME ("core_clk")
  ) check_core (
    .clk      (core_clk),
    .start    (start),
    .scan_in  (core_scan_in),
    .scan_out (scan_out[32:0]),
    .done     (core_done),
    .failures (core_failures)
  );

  scan_shift_check #(
    .CHAINS     (1),
    .FIRST      (33),
    .CLOCK_NAME ("apb_pclk")
  ) check_apb (
    .clk      (apb_pclk),
    .start    (start),
    .scan_in  (apb_scan_in),
    .scan_out (scan_out[33:33]),
    .done     (apb_done),
    .failures (apb_failures)
  );

  initial begin
    repeat (4) @(posedge core_clk);
    start = 1'b1;
    wait (core_done && apb_done);
    if (core_failures + apb_failures == 0) begin
      $display("SCAN PASS pinnacle_ctx, 34 chains");
    end else begin
      $display("SCAN FAIL pinnacle_ctx, %0d of 34 chains", core_failures + apb_failures);
    end
    $finish;
  end

endmodule
