// Scan shift bench of the partition netlist.
module tile_column_scan_tb;

  logic       core_clk = 1'b0;
  logic       start = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       done;
  int         failures;

  always #5ns core_clk = ~core_clk;

  // DESIGN
  // Functional inputs are left open. In shift every flop takes SI and every clock gate is open, so
  // their values never reach a chain.
  tile_column dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_check #(
    .CHAINS     (8),
    .FIRST      (0),
    .CLOCK_NAME ("core_clk")
  ) check_core (
    .clk      (core_clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failures (failures)
  );

  initial begin
    repeat (4) @(posedge core_clk);
    start = 1'b1;
    wait (done);
    if (failures == 0) begin
      $display("SCAN PASS tile_column, 8 chains");
    end else begin
      $display("SCAN FAIL tile_column, %0d of 8 chains", failures);
    end
    $finish;
  end

endmodule
