// Response FIFO of a read port, with a credit count of the reads still to come.
module response_buffer #(
  parameter int WIDTH = 120,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             reserve,       // a read was accepted
  input  logic             push,          // its data arrives
  input  logic [WIDTH-1:0] push_data,
  output logic             space,         // another read may be accepted
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The oldest response waits in an output register, so the pins see a flop. The other entries
  // wait behind it in gated storage.
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int PTR_BITS = STORE_DEPTH > 1 ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry_data [STORE_DEPTH];
  logic [WIDTH-1:0]      head_data;
  logic [WIDTH-1:0]      next_data;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] outstanding;
  logic                  pop;
  logic                  push_head;
  logic                  push_store;
  logic                  store_empty;
  logic                  head_from_store;
  logic [COUNT_BITS-1:0] outstanding_up;
  logic [COUNT_BITS-1:0] outstanding_down;

  assign pop = out_valid && out_ready;
  assign out_valid = stored != '0;
  assign out_data = head_data;
  assign space = outstanding != COUNT_BITS'(DEPTH);

  // The request valid and the response ready arrive late from the pins, so they only select
  // between counts and words made from registers.
  assign outstanding_up = outstanding + 1'b1;
  assign outstanding_down = outstanding - 1'b1;

  // ENTRY STORAGE
  // A push goes to the head when the head is free or leaves in the same cycle with nothing behind
  // it. Both cases depend on the response ready only through the final select.
  assign store_empty = stored <= COUNT_BITS'(1);
  assign push_head = push && (stored == '0 || (pop && store_empty));
  assign push_store = push && !push_head;
  assign head_from_store = pop && !store_empty;

  // The gate also opens when the push goes to the head, which writes a free slot without moving
  // the pointer. The enable then stays clear of the response ready.
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && stored != '0 && write_ptr == PTR_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry_data[i] = data;
  end

  // HEAD REGISTER
  // Loaded without a clock gate, because its load follows the response ready from the pin.
  assign next_data = store_empty ? push_data : entry_data[read_ptr];

  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= next_data;
    end else if (stored == '0) begin
      head_data <= push_data;
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      outstanding <= '0;
    end else begin
      if (push_store) begin
        write_ptr <= (write_ptr == PTR_BITS'(STORE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (head_from_store) begin
        read_ptr <= (read_ptr == PTR_BITS'(STORE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      stored <= stored + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (reserve && !pop) begin
        outstanding <= outstanding_up;
      end else if (pop && !reserve) begin
        outstanding <= outstanding_down;
      end
    end
  end

endmodule
