// Reset synchronizer with an optional pipeline towards distant loads.
module reset_sync #(
  parameter int PIPELINE = 0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic synced_n;
  logic piped_n;

  // The raw level is the synchronizer's data, so assertion and release are both
  // synchronous to clk and every load can use plain synchronous-reset flops.
  sync_cell u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (synced_n)
  );

  // PIPELINE
  if (PIPELINE == 0) begin : g_direct
    assign piped_n = synced_n;
  end else begin : g_pipeline
    logic [PIPELINE-1:0] stage_n;

    always_ff @(posedge clk) begin
      stage_n[0] <= synced_n;
      for (int s = 1; s < PIPELINE; s++) begin
        stage_n[s] <= stage_n[s-1];
      end
    end

    assign piped_n = stage_n[PIPELINE-1];
  end

  // TEST BYPASS
  assign reset_out_n = test_mode ? reset_in_n : piped_n;

endmodule
