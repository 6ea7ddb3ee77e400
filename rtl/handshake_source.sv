// Sending side of a four-phase request and acknowledge crossing with held data.
module handshake_source #(
  parameter int WIDTH = 8,
  parameter int GUARD = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             start,           // a transfer is wanted
  input  logic [WIDTH-1:0] data_in,
  output logic             load,            // data_in is taken into the held register
  output logic             done,            // the transfer is acknowledged
  output logic             request,
  input  logic             acknowledge,
  output logic [WIDTH-1:0] held_data
);

  localparam int COUNT_BITS = $clog2(GUARD);

  typedef enum logic [2:0] {
    WAIT_GUARD,
    READY,
    ARM,
    REQUEST,
    RELEASE
  } state_t;

  state_t                state;
  logic [COUNT_BITS-1:0] guard_count;
  logic                  acknowledge_sync;
  logic                  held_clk;

  sync_cell u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign load = state == READY && start && !acknowledge_sync;
  assign done = state == REQUEST && acknowledge_sync;

  // HELD DATA
  // The held word takes no reset, so that a reset of this side cannot change it while the
  // other side captures it.
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= data_in;
  end

  // HANDSHAKE STATE
  // After each transfer and after reset the source waits GUARD cycles with the acknowledge
  // low before it loads a new word. A request cut short by a reset, or one still seen by a
  // destination that was reset, can be captured that late, and the word must not move.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_GUARD;
      guard_count <= COUNT_BITS'(GUARD - 1);
      request <= 1'b0;
    end else begin
      case (state)
        WAIT_GUARD: begin
          if (acknowledge_sync) begin
            guard_count <= COUNT_BITS'(GUARD - 1);
          end else if (guard_count != '0) begin
            guard_count <= guard_count - 1'b1;
          end else begin
            state <= READY;
          end
        end
        READY: begin
          if (load) begin
            state <= ARM;
          end
        end
        ARM: begin
          request <= 1'b1;
          state <= REQUEST;
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            state <= RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            guard_count <= COUNT_BITS'(GUARD - 1);
            state <= WAIT_GUARD;
          end
        end
      endcase
    end
  end

endmodule
