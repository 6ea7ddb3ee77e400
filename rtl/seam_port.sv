// Seam write and read registers towards the west and east neighbours in the top.
module seam_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        seq_frame_start,

  input  logic        write_load_w,
  input  logic        write_load_e,
  input  logic [6:0]  write_addr,
  input  logic [59:0] write_data,
  input  logic        write_last,
  output logic        write_free_w,
  output logic        write_free_e,

  input  logic        read_issue_w,
  input  logic        read_issue_e,
  input  logic [6:0]  read_addr,
  input  logic        read_last,
  output logic        read_open_w,
  output logic        read_open_e,
  input  logic        read_capture_w,
  input  logic        read_capture_e,
  output logic [59:0] read_data,

  output logic        seam_w_wr_valid,
  input  logic        seam_w_wr_ready,
  output logic [6:0]  seam_w_wr_addr,
  output logic [59:0] seam_w_wr_data,
  output logic        seam_w_wr_last,
  output logic        seam_w_rd_valid,
  output logic [6:0]  seam_w_rd_addr,
  output logic        seam_w_rd_last,
  input  logic        seam_w_rd_open,
  input  logic [59:0] seam_w_rd_data,

  output logic        seam_e_wr_valid,
  input  logic        seam_e_wr_ready,
  output logic [6:0]  seam_e_wr_addr,
  output logic [59:0] seam_e_wr_data,
  output logic        seam_e_wr_last,
  output logic        seam_e_rd_valid,
  output logic [6:0]  seam_e_rd_addr,
  output logic        seam_e_rd_last,
  input  logic        seam_e_rd_open,
  input  logic [59:0] seam_e_rd_data
);

  // SIDE MAPPING
  // Index 0 is the west side and index 1 the east side.
  logic [1:0]       write_load;
  logic [1:0]       write_ready;
  logic [1:0]       write_valid;
  logic [1:0]       read_issue;
  logic [1:0]       read_valid;
  logic [1:0]       open_pin;
  logic [1:0][6:0]  write_addr_q;
  logic [1:0][59:0] write_data_q;
  logic [1:0]       write_last_q;
  logic [1:0][6:0]  read_addr_q;
  logic [1:0]       read_last_q;

  assign write_load = {write_load_e, write_load_w};
  assign write_ready = {seam_e_wr_ready, seam_w_wr_ready};
  assign read_issue = {read_issue_e, read_issue_w};
  assign open_pin = {seam_e_rd_open, seam_w_rd_open};

  assign seam_w_wr_valid = write_valid[0];
  assign seam_w_wr_addr = write_addr_q[0];
  assign seam_w_wr_data = write_data_q[0];
  assign seam_w_wr_last = write_last_q[0];
  assign seam_e_wr_valid = write_valid[1];
  assign seam_e_wr_addr = write_addr_q[1];
  assign seam_e_wr_data = write_data_q[1];
  assign seam_e_wr_last = write_last_q[1];

  assign seam_w_rd_valid = read_valid[0];
  assign seam_w_rd_addr = read_addr_q[0];
  assign seam_w_rd_last = read_last_q[0];
  assign seam_e_rd_valid = read_valid[1];
  assign seam_e_rd_addr = read_addr_q[1];
  assign seam_e_rd_last = read_last_q[1];

  // WRITE REGISTERS
  // The next seam beat of a side loads in the cycle after the top takes the held one, so that
  // seam_*_wr_ready, which arrives late from the top, does not steer the row write skid.
  assign write_free_w = !write_valid[0];
  assign write_free_e = !write_valid[1];

  for (genvar s = 0; s < 2; s++) begin : g_write
    logic        write_clk;
    logic [6:0]  addr_q;
    logic [59:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_load[s]),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      addr_q <= write_addr;
      data_q <= write_data;
    end

    assign write_addr_q[s] = addr_q;
    assign write_data_q[s] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n || seq_frame_start) begin
        write_valid[s] <= 1'b0;
      end else if (write_load[s]) begin
        write_valid[s] <= 1'b1;
      end else if (write_ready[s]) begin
        write_valid[s] <= 1'b0;
      end
      if (!rst_n) begin
        write_last_q[s] <= 1'b0;
      end else if (write_load[s]) begin
        write_last_q[s] <= write_last;
      end
    end
  end

  // READ REQUESTS AND SIDE STATE
  // A side closes after its read with the last flag and opens again once the top has shown the
  // open input low and then high, so a stale high level cannot let the next row through.
  logic [1:0] open_seen;
  logic [1:0] closed;
  logic [1:0] low_seen;

  for (genvar s = 0; s < 2; s++) begin : g_read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_valid[s] <= 1'b0;
        read_addr_q[s] <= '0;
        read_last_q[s] <= 1'b0;
        open_seen[s] <= 1'b0;
        closed[s] <= 1'b0;
        low_seen[s] <= 1'b0;
      end else begin
        read_valid[s] <= read_issue[s];
        if (read_issue[s]) begin
          read_addr_q[s] <= read_addr;
          read_last_q[s] <= read_last;
        end
        open_seen[s] <= open_pin[s];
        if (seq_frame_start) begin
          closed[s] <= 1'b0;
          low_seen[s] <= 1'b0;
        end else if (read_issue[s] && read_last) begin
          closed[s] <= 1'b1;
          low_seen[s] <= 1'b0;
        end else if (closed[s] && low_seen[s] && open_seen[s]) begin
          closed[s] <= 1'b0;
          low_seen[s] <= 1'b0;
        end else if (closed[s] && !open_seen[s]) begin
          low_seen[s] <= 1'b1;
        end
      end
    end
  end

  assign read_open_w = !closed[0] && open_seen[0];
  assign read_open_e = !closed[1] && open_seen[1];

  // READ DATA
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_capture_w || read_capture_e),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= read_capture_e ? seam_e_rd_data : seam_w_rd_data;
  end

endmodule
