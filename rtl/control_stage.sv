// Registered copy of the core configuration for one region of the top.
// Each copy must stay a register of its own, which flattening would merge with its equals.
(* keep_hierarchy *)
module control_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The copy takes no reset. The source register resets, and every reset is longer than the
  // one cycle that the copy needs to follow it.
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
