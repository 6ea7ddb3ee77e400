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

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry_data [DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] outstanding;
  logic                  pop;
  logic [COUNT_BITS-1:0] outstanding_up;
  logic [COUNT_BITS-1:0] outstanding_down;

  assign pop = out_valid && out_ready;
  assign out_valid = stored != '0;
  assign out_data = entry_data[read_ptr];
  assign space = outstanding != COUNT_BITS'(DEPTH);

  // The request valid and the response ready arrive late from the pins, so they only select
  // between counts made from registers.
  assign outstanding_up = outstanding + 1'b1;
  assign outstanding_down = outstanding - 1'b1;

  // ENTRY STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry_data[i] = data;
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      outstanding <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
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
