// Seam SRAM pair of one tile-column boundary with row-level flow control.
module seam_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        frame_start,
  input  logic        west_enable,         // column b
  input  logic        east_enable,         // column b+1
  input  logic        west_wr_valid,       // column b, east seam port
  output logic        west_wr_ready,
  input  logic [6:0]  west_wr_addr,
  input  logic [59:0] west_wr_data,
  input  logic        west_wr_last,
  input  logic        west_rd_valid,
  input  logic [6:0]  west_rd_addr,
  input  logic        west_rd_last,
  output logic        west_rd_open,
  output logic [59:0] west_rd_data,
  output logic        west_error,
  input  logic        east_wr_valid,       // column b+1, west seam port
  output logic        east_wr_ready,
  input  logic [6:0]  east_wr_addr,
  input  logic [59:0] east_wr_data,
  input  logic        east_wr_last,
  input  logic        east_rd_valid,
  input  logic [6:0]  east_rd_addr,
  input  logic        east_rd_last,
  output logic        east_rd_open,
  output logic [59:0] east_rd_data,
  output logic        east_error
);

  // Index 0 is seam{b}_w (written by the west column, read by the east column) and
  // index 1 is seam{b}_e (written by the east column, read by the west column).
  logic        bypass;
  logic [1:0]  wr_valid;
  logic [1:0]  wr_ready;
  logic [6:0]  wr_addr [2];
  logic [59:0] wr_data [2];
  logic [1:0]  wr_last;
  logic [1:0]  wr_take;
  logic [1:0]  rd_valid;
  logic [6:0]  rd_addr [2];
  logic [1:0]  rd_last;
  logic [1:0]  rd_open;
  logic [59:0] rd_data [2];

  logic [1:0]  ram_enable;
  logic [1:0]  ram_write;
  logic [6:0]  ram_addr [2];
  logic [63:0] ram_wdata [2];
  logic [63:0] ram_rdata [2];

  // A boundary with a disabled column takes and drops writes and answers reads with zero.
  assign bypass = !west_enable || !east_enable;

  // PORT MAPPING
  assign wr_valid[0] = west_wr_valid;
  assign wr_addr[0] = west_wr_addr;
  assign wr_data[0] = west_wr_data;
  assign wr_last[0] = west_wr_last;
  assign rd_valid[0] = east_rd_valid;
  assign rd_addr[0] = east_rd_addr;
  assign rd_last[0] = east_rd_last;

  assign wr_valid[1] = east_wr_valid;
  assign wr_addr[1] = east_wr_addr;
  assign wr_data[1] = east_wr_data;
  assign wr_last[1] = east_wr_last;
  assign rd_valid[1] = west_rd_valid;
  assign rd_addr[1] = west_rd_addr;
  assign rd_last[1] = west_rd_last;

  assign west_wr_ready = wr_ready[0];
  assign east_rd_open = rd_open[0];
  assign east_rd_data = rd_data[0];
  assign east_wr_ready = wr_ready[1];
  assign west_rd_open = rd_open[1];
  assign west_rd_data = rd_data[1];

  // FLOW CONTROL PER SRAM
  for (genvar s = 0; s < 2; s++) begin : g_flow
    logic        store;
    logic        read;
    logic        hold_load;
    logic        write_hold;
    logic        write_direct;
    logic        write_now;
    logic        write_last;
    logic        full;
    logic        full_next;
    logic        hold_valid;
    logic        hold_valid_next;
    logic        hold_last;
    logic [6:0]  hold_addr;
    logic [59:0] hold_data;
    logic        hold_clk;
    logic        read_served;

    assign wr_take[s] = wr_valid[s] && wr_ready[s];
    assign store = wr_take[s] && !bypass;
    assign read = rd_valid[s] && !bypass;

    // Reads have priority. A write taken in a cycle without a read goes straight to the
    // SRAM, and one that meets a read waits in the holding register for the next free cycle.
    // A partition reads only a full SRAM and writes only one that is not full, so only a
    // read that breaks this rule reaches the holding register.
    assign hold_load = store && read;
    assign write_hold = hold_valid && !read;
    assign write_direct = store && !hold_valid && !read;
    assign write_now = write_hold || write_direct;
    assign write_last = hold_valid ? hold_last : wr_last[s];

    always_comb begin
      full_next = full;
      if (frame_start) begin
        full_next = 1'b0;
      end else if (write_now && write_last) begin
        full_next = 1'b1;
      end else if (read && rd_last[s]) begin
        full_next = 1'b0;
      end
    end

    always_comb begin
      hold_valid_next = hold_valid;
      if (frame_start) begin
        hold_valid_next = 1'b0;
      end else if (hold_load) begin
        hold_valid_next = 1'b1;
      end else if (write_hold) begin
        hold_valid_next = 1'b0;
      end
    end

    // Full closes the writer and opens the reader, and the reverse, so that one side can
    // always go on. The open flag falls for at least the cycle after each last read.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full <= 1'b0;
        hold_valid <= 1'b0;
        wr_ready[s] <= 1'b0;
        rd_open[s] <= 1'b0;
        read_served <= 1'b0;
      end else begin
        full <= full_next;
        hold_valid <= hold_valid_next;
        wr_ready[s] <= bypass || (!full_next && !hold_valid_next);
        rd_open[s] <= bypass ? !(rd_valid[s] && rd_last[s]) : full_next;
        read_served <= read;
      end
    end

    // HOLDING REGISTER
    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_addr <= wr_addr[s];
      hold_data <= wr_data[s];
      hold_last <= wr_last[s];
    end

    // SRAM PINS
    assign ram_enable[s] = read || write_now;
    assign ram_write[s] = write_now;
    assign ram_addr[s] = read ? rd_addr[s] : (hold_valid ? hold_addr : wr_addr[s]);
    assign ram_wdata[s] = {4'b0, hold_valid ? hold_data : wr_data[s]};

    // Read data is zero in every cycle that does not follow a served read, so the reader
    // never sees the macro's undefined idle output.
    assign rd_data[s] = read_served ? ram_rdata[s][59:0] : '0;
  end

  // SRAMS
  sram_128x64 u_ram_w (
    .clk    (clk),
    .enable (ram_enable[0]),
    .write  (ram_write[0]),
    .addr   (ram_addr[0]),
    .wdata  (ram_wdata[0]),
    .rdata  (ram_rdata[0])
  );

  sram_128x64 u_ram_e (
    .clk    (clk),
    .enable (ram_enable[1]),
    .write  (ram_write[1]),
    .addr   (ram_addr[1]),
    .wdata  (ram_wdata[1]),
    .rdata  (ram_rdata[1])
  );

  // MISSING NEIGHBOUR ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_error <= 1'b0;
      east_error <= 1'b0;
    end else begin
      west_error <= bypass && (wr_take[0] || rd_valid[1]);
      east_error <= bypass && (wr_take[1] || rd_valid[0]);
    end
  end

endmodule
