// Last stage of the synchronized core reset, one copy per region of the top.
// Each copy must stay a register of its own, which flattening would merge with its equals.
(* keep_hierarchy *)
module reset_stage (
  input  logic clk,
  input  logic reset_in_n,             // synchronized reset, one stage before
  input  logic reset_pin_n,            // reset pin, used in test mode
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_n;

  always_ff @(posedge clk) begin
    stage_n <= reset_in_n;
  end

  // TEST BYPASS
  assign reset_out_n = test_mode ? reset_pin_n : stage_n;

endmodule
