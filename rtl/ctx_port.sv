// Context port of a tile column, with its request register, sequencing wait and read responses.
module ctx_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         cfg_enable,
  input  logic         seq_go,
  input  logic         seq_frame_start,
  input  logic         ctx_req_valid,
  output logic         ctx_req_ready,
  input  logic         ctx_req_update,
  input  logic         ctx_req_left,
  input  logic [5:0]   ctx_req_addr,
  input  logic [7:0]   ctx_req_mask,
  input  logic [255:0] ctx_req_data,
  input  logic         ctx_req_sb_end,
  input  logic         ctx_req_sbrow_end,
  output logic         ctx_rsp_valid,
  input  logic         ctx_rsp_ready,
  output logic [255:0] ctx_rsp_data,
  output logic         seq_row_done,
  output logic         err_left_addr
);

  logic         accept;
  logic         response_space;
  logic         waiting;

  logic         request_valid;       // stage 1 holds an accepted request
  logic         request_sb_end;
  logic         request_sbrow_end;
  logic         request_addr_error;
  logic         request_update;
  logic         request_left;
  logic [5:0]   request_addr;
  logic [7:0]   request_mask;
  logic [255:0] request_data;
  logic         data_clk;

  logic         bank_read_valid;
  logic [255:0] bank_read_data;
  logic         left_read_valid;
  logic [255:0] left_read_data;

  logic         result_load;
  logic         result_valid;
  logic [255:0] result_data;
  logic         result_clk;

  // ACCEPTANCE
  // No request is taken in the cycle after an update, because the bank merges from the held
  // request register one cycle later.
  assign ctx_req_ready = cfg_enable
                      && rst_n
                      && !waiting
                      && response_space
                      && !(request_valid && request_update);
  assign accept = ctx_req_valid && ctx_req_ready;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_sb_end <= 1'b0;
      request_sbrow_end <= 1'b0;
      request_addr_error <= 1'b0;
      request_update <= 1'b0;
      request_left <= 1'b0;
      request_addr <= 6'd0;
    end else begin
      request_valid <= accept;
      request_sb_end <= accept && ctx_req_sb_end;
      request_sbrow_end <= accept && ctx_req_sbrow_end;
      request_addr_error <= accept && ctx_req_left && ctx_req_addr[5:2] != 4'd0;
      if (accept) begin
        request_update <= ctx_req_update;
        request_left <= ctx_req_left;
        request_addr <= ctx_req_addr;
      end
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept && ctx_req_update),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_mask <= ctx_req_mask;
    request_data <= ctx_req_data;
  end

  assign seq_row_done = request_sbrow_end;
  assign err_left_addr = request_addr_error;

  // SEQUENCER WAIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (seq_frame_start) begin
      waiting <= 1'b0;
    end else if (waiting) begin
      waiting <= !seq_go;
    end else begin
      waiting <= accept && ctx_req_sbrow_end;
    end
  end

  // ABOVE-CONTEXT BANK
  context_bank u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .request_valid  (request_valid && !request_left),
    .request_update (request_update),
    .request_addr   (request_addr),
    .request_mask   (request_mask),
    .request_data   (request_data),
    .read_valid     (bank_read_valid),
    .read_data      (bank_read_data)
  );

  // LEFT-CONTEXT STORE
  left_context_store u_left (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .frame_start    (seq_frame_start),
    .request_valid  (request_valid && request_left),
    .request_update (request_update),
    .request_word   (request_addr[1:0]),
    .request_mask   (request_mask),
    .request_data   (request_data),
    .sb_end         (request_sb_end),
    .sbrow_end      (request_sbrow_end),
    .read_valid     (left_read_valid),
    .read_data      (left_read_data)
  );

  // READ RESULT REGISTER
  assign result_load = bank_read_valid || left_read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= left_read_valid ? left_read_data : bank_read_data;
  end

  // RESPONSE BUFFER
  response_buffer #(
    .WIDTH (256),
    .DEPTH (5)
  ) u_response (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .reserve     (accept && !ctx_req_update),
    .push        (result_valid),
    .push_data   (result_data),
    .space       (response_space),
    .out_valid   (ctx_rsp_valid),
    .out_ready   (ctx_rsp_ready),
    .out_data    (ctx_rsp_data)
  );

endmodule
