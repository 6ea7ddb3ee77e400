// Core copies of the configuration, frame start, sticky errors and the status sender.
module core_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              config_request,
  output logic              config_acknowledge,
  input  logic [48:0]       config_data,         // frame, four widths, four enables
  output logic              status_request,
  input  logic              status_acknowledge,
  output logic [56:0]       status_data,         // four row counts, four error sets, configured
  output logic              core_alive,
  input  logic [3:0][3:0]   err_event,
  input  logic [3:0]        seam_west_error,
  input  logic [3:0]        seam_east_error,
  input  logic [3:0][7:0]   row_count,
  output logic [3:0]        column_enable,
  output logic [3:0][10:0]  tile_width,
  output logic              frame_start
);

  localparam logic [10:0] WIDTH_RESET = 11'd1536;

  logic            config_capture;
  logic            configured;
  logic [3:0]      alive_count;
  logic [3:0][5:0] column_error;

  // CONFIGURATION RECEIVER
  handshake_dest u_config_dest (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (config_request),
    .acknowledge (config_acknowledge),
    .capture     (config_capture)
  );

  // Enables, widths and frame start of one transfer take effect in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_enable <= '0;
      for (int c = 0; c < 4; c++) begin
        tile_width[c] <= WIDTH_RESET;
      end
      frame_start <= 1'b0;
      configured <= 1'b0;
    end else begin
      frame_start <= config_capture && config_data[48];
      if (config_capture) begin
        column_enable <= config_data[3:0];
        for (int c = 0; c < 4; c++) begin
          tile_width[c] <= config_data[4 + 11*c +: 11];
        end
        configured <= 1'b1;
      end
    end
  end

  // CORE ALIVE
  // The level rises sixteen cycles after reset, so that even a reset of minimum length
  // is seen low by the APB side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive_count <= '0;
      core_alive <= 1'b0;
    end else begin
      if (alive_count != '1) begin
        alive_count <= alive_count + 1'b1;
      end
      core_alive <= alive_count == '1;
    end
  end

  // STICKY ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      column_error <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        column_error[c] <= column_error[c] | {seam_east_error[c], seam_west_error[c], err_event[c]};
      end
    end
  end

  // STATUS SENDER
  // The guard covers four APB cycles for a late capture and three core cycles for the
  // acknowledge to come back.
  handshake_source #(
    .WIDTH (57),
    .GUARD (32)
  ) u_status_source (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (1'b1),
    .data_in     ({row_count, column_error, configured}),
    .load        (),
    .done        (),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .held_data   (status_data)
  );

endmodule
