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

  // The two oldest responses wait in two output registers, one of which drives the pins through a
  // two-way select. A pop only turns the select to the other register, so the response ready from
  // the pin reaches the select, the flags and the credit count, and no data register: a register
  // that has been popped is loaded again in a later cycle, from registered state alone. The other
  // entries wait behind them in gated storage.
  localparam int STORE_DEPTH = DEPTH - 2;
  localparam int PTR_BITS = STORE_DEPTH > 1 ? $clog2(STORE_DEPTH) : 1;
  localparam int STORE_BITS = $clog2(STORE_DEPTH + 1);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry_data [STORE_DEPTH];
  logic [WIDTH-1:0]      out_reg [2];
  logic [1:0]            out_full;
  logic                  shown;           // the output register at the pins
  logic                  behind;          // the other one
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [STORE_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] outstanding;
  logic                  pop;
  logic                  store_empty;
  logic [1:0]            load;
  logic                  load_from_store;
  logic                  push_store;
  logic [WIDTH-1:0]      load_data;
  logic [COUNT_BITS-1:0] outstanding_up;
  logic [COUNT_BITS-1:0] outstanding_down;

  assign behind = !shown;
  assign pop = out_valid && out_ready;
  assign out_valid = out_full[shown];
  assign out_data = shown ? out_reg[1] : out_reg[0];
  assign space = outstanding != COUNT_BITS'(DEPTH);

  // The request valid and the response ready arrive late from the pins, so they only select
  // between counts made from registers.
  assign outstanding_up = outstanding + 1'b1;
  assign outstanding_down = outstanding - 1'b1;

  // LOADS
  // An empty buffer loads the register at the pins. Otherwise the register behind it loads when it
  // is empty, from the storage's oldest entry, or from the push when the storage is empty. A push
  // that no register takes goes to the storage, so the order holds. None of this depends on the pop
  // of the cycle: a register popped in this cycle stands behind from the next one, and loads then.
  assign store_empty = stored == '0;
  assign load[0] = shown == 1'b0 ? !out_full[0] && !out_full[1] && push
                                 : out_full[1] && !out_full[0] && (!store_empty || push);
  assign load[1] = shown == 1'b1 ? !out_full[0] && !out_full[1] && push
                                 : out_full[0] && !out_full[1] && (!store_empty || push);
  assign load_from_store = (load[0] || load[1]) && !store_empty;
  assign push_store = push && !(load != '0 && store_empty);
  assign load_data = store_empty ? push_data : entry_data[read_ptr];

  // ENTRY STORAGE
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_store && write_ptr == PTR_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry_data[i] = data;
  end

  // OUTPUT REGISTERS
  for (genvar k = 0; k < 2; k++) begin : g_out
    logic             out_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (test_enable),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      data <= load_data;
    end

    assign out_reg[k] = data;
  end

  // FLAGS, POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= '0;
      shown <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      outstanding <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (load[k]) begin
          out_full[k] <= 1'b1;
        end else if (pop && shown == 1'(k)) begin
          out_full[k] <= 1'b0;
        end
      end
      if (pop) begin
        shown <= behind;
      end
      if (push_store) begin
        write_ptr <= (write_ptr == PTR_BITS'(STORE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (load_from_store) begin
        read_ptr <= (read_ptr == PTR_BITS'(STORE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      stored <= stored + STORE_BITS'(push_store) - STORE_BITS'(load_from_store);
      if (reserve && !pop) begin
        outstanding <= outstanding_up;
      end else if (pop && !reserve) begin
        outstanding <= outstanding_down;
      end
    end
  end

endmodule
