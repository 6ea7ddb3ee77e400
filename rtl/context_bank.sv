// Above-context bank, read-modify-write on one 64x256 SRAM with write-back forwarding.
module context_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         request_valid,     // above-context request in stage 1
  input  logic         request_update,
  input  logic [5:0]   request_addr,
  input  logic [7:0]   request_mask,
  input  logic [255:0] request_data,
  output logic         read_valid,        // stage 2 read word
  output logic [255:0] read_data
);

  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_addr;
  logic [255:0] ram_rdata;

  logic         forward_match;
  logic         forward_hit;
  logic [255:0] forward_data;
  logic         forward_clk;

  logic         merge_valid;
  logic [255:0] stored_word;
  logic [255:0] merged_word;

  logic         writeback_valid;
  logic         writeback_now;
  logic [5:0]   writeback_addr;
  logic [255:0] writeback_data;
  logic         writeback_clk;

  // SRAM ACCESS
  // Reads take the SRAM first. A write-back can wait behind a run of reads, and the forwarding
  // match covers it until it is written.
  assign writeback_now = writeback_valid && !request_valid;
  assign ram_enable = request_valid || writeback_valid;
  assign ram_write = writeback_now;
  assign ram_addr = request_valid ? request_addr : writeback_addr;

  sram_64x256 u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (writeback_data),
    .rdata  (ram_rdata)
  );

  // FORWARDING MATCH
  assign forward_match = request_valid && writeback_valid && request_addr == writeback_addr;

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_match),
    .test_enable (test_enable),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= writeback_data;
  end

  // STAGE 2 CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_hit <= 1'b0;
      read_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      forward_hit <= forward_match;
      read_valid <= request_valid && !request_update;
      merge_valid <= request_valid && request_update;
    end
  end

  // MERGE
  // Mask, data and address come from the request register, which takes no new request in
  // the cycle after an update and so still holds the update in this stage.
  assign stored_word = forward_hit ? forward_data : ram_rdata;
  assign read_data = stored_word;

  for (genvar j = 0; j < 8; j++) begin : g_field
    assign merged_word[32*j +: 32] = request_mask[j] ? request_data[32*j +: 32] : stored_word[32*j +: 32];
  end

  // WRITE-BACK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else if (merge_valid) begin
      writeback_valid <= 1'b1;
    end else if (writeback_now) begin
      writeback_valid <= 1'b0;
    end
  end

  clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (test_enable),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_addr <= request_addr;
    writeback_data <= merged_word;
  end

  // WRITE-BACK ORDER
  // The checks start once a reset has been seen, since the state before it is arbitrary.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A merge must never reload the register while it still holds a word that the SRAM has not taken.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(merge_valid && writeback_valid && !writeback_now));
    end
  end

endmodule
