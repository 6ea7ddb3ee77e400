// APB register file with the configuration sender and the status receiver.
module apb_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        config_request,
  input  logic        config_acknowledge,
  output logic [48:0] config_data,         // frame, four widths, four enables
  input  logic        status_request,
  output logic        status_acknowledge,
  input  logic [56:0] status_data,         // four row counts, four error sets, configured
  input  logic        core_alive
);

  localparam logic [31:0] ID_VALUE = 32'h5043_5458;
  localparam logic [10:0] WIDTH_RESET = 11'd1536;

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CTRL = 10'd1;
  localparam logic [9:0] INDEX_FRAME = 10'd2;
  localparam logic [9:0] INDEX_STATUS = 10'd3;
  localparam logic [9:0] INDEX_WIDTH0 = 10'd4;
  localparam logic [9:0] INDEX_WIDTH3 = 10'd7;
  localparam logic [9:0] INDEX_ERROR = 10'd8;
  localparam logic [9:0] INDEX_ROWS = 10'd9;

  logic [9:0]  index;
  logic        capture;
  logic        ready_q;
  logic        write;
  logic        write_ctrl;
  logic        write_frame;
  logic [3:0]  write_width;
  logic        write_config;
  logic        mapped;
  logic [31:0] read_value;

  logic [3:0]  column_enable;
  logic [10:0] tile_width [4];
  logic        frame_pending;
  logic        dirty;                      // a transfer is due for any reason
  logic        write_dirty;                // a register write waits for a transfer
  logic        write_in_flight;            // a transfer carrying a register write is unacknowledged
  logic        config_load;
  logic        config_done;

  logic        status_capture;
  logic        core_configured;
  logic [5:0]  column_error [4];
  logic [7:0]  column_rows [4];

  logic        alive_sync;
  logic        alive_seen;
  logic        alive_rise;

  // ACCESS DECODE
  assign index = paddr[11:2];
  // An access is taken in its setup phase. One whose setup phase fell in reset is taken in its
  // first access cycle instead and completes a cycle later.
  assign capture = psel && !(penable && ready_q);
  assign write = psel && penable && pwrite && ready_q;
  assign write_ctrl = write && index == INDEX_CTRL;
  assign write_frame = write && index == INDEX_FRAME;
  assign write_config = write_ctrl || write_frame || (write_width != '0);
  assign mapped = index <= INDEX_ROWS;

  for (genvar c = 0; c < 4; c++) begin : g_write_width
    assign write_width[c] = write && index == INDEX_WIDTH0 + 10'(c);
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (index)
      INDEX_ID: begin
        read_value = ID_VALUE;
      end
      INDEX_CTRL: begin
        read_value[3:0] = column_enable;
      end
      INDEX_STATUS: begin
        read_value[0] = core_configured;
        read_value[1] = write_dirty || write_in_flight;
      end
      INDEX_ERROR: begin
        for (int c = 0; c < 4; c++) begin
          read_value[8*c +: 6] = column_error[c];
        end
      end
      INDEX_ROWS: begin
        for (int c = 0; c < 4; c++) begin
          read_value[8*c +: 8] = column_rows[c];
        end
      end
      default: begin
        if (index >= INDEX_WIDTH0 && index <= INDEX_WIDTH3) begin
          read_value[10:0] = tile_width[index[1:0]];
        end
      end
    endcase
  end

  // The read data and the error are registered when the access is taken and shown when it completes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      pslverr <= capture && !mapped;
      ready_q <= capture;
      if (capture) begin
        prdata <= pwrite ? '0 : read_value;
      end
    end
  end

  assign pready = ready_q;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_enable <= '0;
      for (int c = 0; c < 4; c++) begin
        tile_width[c] <= WIDTH_RESET;
      end
    end else begin
      if (write_ctrl) begin
        column_enable <= pwdata[3:0];
      end
      for (int c = 0; c < 4; c++) begin
        if (write_width[c]) begin
          tile_width[c] <= pwdata[10:0];
        end
      end
    end
  end

  // TRANSFER SCHEDULE
  // Writes that arrive while a transfer is in flight are gathered into the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 1'b1;
      write_dirty <= 1'b0;
      write_in_flight <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      dirty <= write_config || alive_rise || (dirty && !config_load);
      write_dirty <= write_config || (write_dirty && !config_load);
      if (config_load) begin
        write_in_flight <= write_dirty;
      end else if (config_done) begin
        write_in_flight <= 1'b0;
      end
      frame_pending <= (write_frame && pwdata[0]) || (frame_pending && !config_load);
    end
  end

  // CORE ALIVE
  sync_cell u_alive_sync (
    .clk      (clk),
    .data_in  (core_alive),
    .data_out (alive_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive_seen <= 1'b0;
    end else begin
      alive_seen <= alive_sync;
    end
  end

  assign alive_rise = alive_sync && !alive_seen;

  // CONFIGURATION SENDER
  // The guard covers four core cycles for a late capture and three of this clock for the
  // acknowledge to come back.
  handshake_source #(
    .WIDTH (49),
    .GUARD (8)
  ) u_config_source (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (dirty),
    .data_in     ({frame_pending, tile_width[3], tile_width[2], tile_width[1], tile_width[0], column_enable}),
    .load        (config_load),
    .done        (config_done),
    .request     (config_request),
    .acknowledge (config_acknowledge),
    .held_data   (config_data)
  );

  // STATUS RECEIVER
  handshake_dest u_status_dest (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .capture     (status_capture)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_configured <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        column_error[c] <= '0;
        column_rows[c] <= '0;
      end
    end else if (status_capture) begin
      core_configured <= status_data[0];
      for (int c = 0; c < 4; c++) begin
        column_error[c] <= status_data[1 + 6*c +: 6];
        column_rows[c] <= status_data[25 + 8*c +: 8];
      end
    end
  end

endmodule
