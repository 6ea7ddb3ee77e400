// Superblock-row pacing of the four tile columns.
module row_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            frame_start,
  input  logic [3:0]      column_enable,
  input  logic [3:0]      row_done,
  output logic [3:0]      go,
  output logic [3:0][7:0] row_count
);

  logic [3:0] waiting;
  logic [3:0] west_clear;
  logic [3:0] east_clear;
  logic [3:0] release_column;

  // NEIGHBOUR COMPARE
  // A disabled or missing neighbour never holds a column back.
  assign west_clear[0] = 1'b1;
  assign east_clear[3] = 1'b1;

  for (genvar c = 1; c < 4; c++) begin : g_west
    assign west_clear[c] = !column_enable[c-1] || row_count[c] <= row_count[c-1];
  end

  for (genvar c = 0; c < 3; c++) begin : g_east
    assign east_clear[c] = !column_enable[c+1] || row_count[c] <= row_count[c+1];
  end

  assign release_column = waiting & west_clear & east_clear;

  // COUNTS AND GO
  // The count saturates at 255, so a frame with more rows than that loses pacing but
  // cannot deadlock on a wrapped count.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      row_count <= '0;
      waiting <= '0;
      go <= '0;
    end else begin
      go <= release_column;
      waiting <= row_done | (waiting & ~release_column);
      for (int c = 0; c < 4; c++) begin
        if (row_done[c] && row_count[c] != 8'hFF) begin
          row_count[c] <= row_count[c] + 1'b1;
        end
      end
    end
  end

endmodule
