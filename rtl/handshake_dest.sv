// Receiving side of a four-phase request and acknowledge crossing.
module handshake_dest (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic acknowledge,
  output logic capture            // load the held data in this cycle
);

  logic request_sync;
  logic request_seen;

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request still high after a reset of this side is captured again, which is safe
  // because the source holds its word until it has seen the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign capture = request_sync && !request_seen;
  assign acknowledge = request_seen;

endmodule
