// Tile-column partition with its context, row write and pixel read ports.
module tile_column #(
  parameter int GATHER_DEPTH = 4
) (
  input  logic         ctx_req_valid,
  output logic         ctx_req_ready,
  input  logic         ctx_req_update,
  input  logic         ctx_req_left,
  input  logic [5:0]   ctx_req_addr,
  input  logic [7:0]   ctx_req_mask,
  input  logic [255:0] ctx_req_data,
  input  logic         ctx_req_sb_end,
  input  logic         ctx_req_sbrow_end,
  output logic         ctx_rsp_valid,
  input  logic         ctx_rsp_ready,
  output logic [255:0] ctx_rsp_data,

  input  logic         rw_valid,
  output logic         rw_ready,
  input  logic [3:0]   rw_row,
  input  logic [10:0]  rw_x,
  input  logic [3:0]   rw_count,
  input  logic         rw_last,
  input  logic [119:0] rw_data,

  input  logic         cdef_req_valid,
  output logic         cdef_req_ready,
  input  logic [1:0]   cdef_req_row,
  input  logic [10:0]  cdef_req_x,
  output logic         cdef_rsp_valid,
  input  logic         cdef_rsp_ready,
  output logic [119:0] cdef_rsp_data,

  input  logic         lr_req_valid,
  output logic         lr_req_ready,
  input  logic [3:0]   lr_req_row,
  input  logic [10:0]  lr_req_x,
  input  logic         lr_req_last,
  output logic         lr_rsp_valid,
  input  logic         lr_rsp_ready,
  output logic [119:0] lr_rsp_data,

  output logic         seam_w_wr_valid,
  input  logic         seam_w_wr_ready,
  output logic [6:0]   seam_w_wr_addr,
  output logic [59:0]  seam_w_wr_data,
  output logic         seam_w_wr_last,
  output logic         seam_w_rd_valid,
  output logic [6:0]   seam_w_rd_addr,
  output logic         seam_w_rd_last,
  input  logic         seam_w_rd_open,
  input  logic [59:0]  seam_w_rd_data,

  output logic         seam_e_wr_valid,
  input  logic         seam_e_wr_ready,
  output logic [6:0]   seam_e_wr_addr,
  output logic [59:0]  seam_e_wr_data,
  output logic         seam_e_wr_last,
  output logic         seam_e_rd_valid,
  output logic [6:0]   seam_e_rd_addr,
  output logic         seam_e_rd_last,
  input  logic         seam_e_rd_open,
  input  logic [59:0]  seam_e_rd_data,

  input  logic         cfg_enable,
  input  logic [10:0]  cfg_tile_width,
  input  logic         seq_go,
  input  logic         seq_frame_start,
  output logic         seq_row_done,
  output logic [3:0]   err_event,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET AND CONFIGURATION
  // The reset register is bypassed in test mode so that scan capture sees the reset pin. The
  // width limits are the registered copies of the tile width, taken in the same cycle as the
  // enable so that no request sees an enable without its limits.
  logic        rst_n_q;
  logic        rst_n;
  logic        enable;
  logic [11:0] even_width;
  logic [10:0] luma_limit;
  logic [10:0] chroma_limit;

  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  assign rst_n = test_mode ? core_rst_n : rst_n_q;
  assign even_width = 12'(cfg_tile_width) + 12'(cfg_tile_width[0]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      luma_limit <= '0;
      chroma_limit <= '0;
    end else begin
      enable <= cfg_enable;
      luma_limit <= cfg_tile_width > 11'd1536 ? 11'd1536 : cfg_tile_width;
      chroma_limit <= even_width > 12'd1536 ? 11'd1536 : even_width[10:0];
    end
  end

  // WIDTH LIMIT WORDS
  // The row write stage takes the boundaries of the word that holds each limit from a second
  // register. A beat reaches that stage one cycle after it is accepted, so no beat sees the
  // boundaries lag the enable.
  logic [10:0] plane_limit [2];
  logic [7:0]  plane_word [2];
  logic [3:0]  plane_offset [2];
  logic [10:0] plane_start [2];
  logic [1:0][3:0]  limit_offset;
  logic [1:0][10:0] limit_start;
  logic [1:0][10:0] limit_start_before;
  logic [1:0][10:0] limit_start_after;

  assign plane_limit[0] = luma_limit;
  assign plane_limit[1] = chroma_limit;

  for (genvar p = 0; p < 2; p++) begin : g_limit
    sample_position u_limit_position (
      .x      (plane_limit[p]),
      .word   (plane_word[p]),
      .offset (plane_offset[p]),
      .pair   ()
    );

    assign plane_start[p] = plane_limit[p] - 11'(plane_offset[p]);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      limit_offset <= '0;
      limit_start <= '0;
      limit_start_before <= '0;
      limit_start_after <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        limit_offset[p] <= plane_offset[p];
        limit_start[p] <= plane_start[p];
        limit_start_before[p] <= plane_word[p] == 8'd0 ? 11'd0 : plane_start[p] - 11'd12;
        limit_start_after[p] <= plane_start[p] + 11'd12;
      end
    end
  end

  assign scan_out = '0;

  // CONTEXT PORT
  logic err_left_addr;

  ctx_port u_ctx (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .cfg_enable        (enable),
    .seq_go            (seq_go),
    .seq_frame_start   (seq_frame_start),
    .ctx_req_valid     (ctx_req_valid),
    .ctx_req_ready     (ctx_req_ready),
    .ctx_req_update    (ctx_req_update),
    .ctx_req_left      (ctx_req_left),
    .ctx_req_addr      (ctx_req_addr),
    .ctx_req_mask      (ctx_req_mask),
    .ctx_req_data      (ctx_req_data),
    .ctx_req_sb_end    (ctx_req_sb_end),
    .ctx_req_sbrow_end (ctx_req_sbrow_end),
    .ctx_rsp_valid     (ctx_rsp_valid),
    .ctx_rsp_ready     (ctx_rsp_ready),
    .ctx_rsp_data      (ctx_rsp_data),
    .seq_row_done      (seq_row_done),
    .err_left_addr     (err_left_addr)
  );

  // ROW WRITE PATH
  logic [3:0]   beats_accepted;
  logic [3:0]   beats_left;
  logic         cdef_pixel_accept;
  logic [3:0]   cdef_pixels_accepted;
  logic [3:0]   cdef_pixels_issued;
  logic         cdef_pixel_issue;
  logic         lr_pixel_accept;
  logic [3:0]   lr_pixels_accepted;
  logic [3:0]   lr_pixels_issued;
  logic         lr_pixel_issue;
  logic         cdef_write_valid;
  logic         cdef_write_ready;
  logic         lr_write_valid;
  logic         lr_write_ready;
  logic [2:0]   write_row;
  logic [6:0]   write_word0;
  logic [6:0]   write_word1;
  logic         write_need0;
  logic         write_need1;
  logic [11:0]  write_mask0;
  logic [11:0]  write_mask1;
  logic [119:0] write_data0;
  logic [119:0] write_data1;
  logic         write_last;
  logic         seam_load_w;
  logic         seam_load_e;
  logic         seam_free_w;
  logic         seam_free_e;
  logic [6:0]   seam_write_addr;
  logic [59:0]  seam_write_data;
  logic         seam_write_last;
  logic         error_width;
  logic         error_code;

  row_write_path u_rw (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .enable              (enable),
    .luma_start          (limit_start[0]),
    .luma_start_before   (limit_start_before[0]),
    .luma_start_after    (limit_start_after[0]),
    .luma_offset         (limit_offset[0]),
    .chroma_start        (limit_start[1]),
    .chroma_start_before (limit_start_before[1]),
    .chroma_start_after  (limit_start_after[1]),
    .chroma_offset       (limit_offset[1]),
    .rw_valid            (rw_valid),
    .rw_ready            (rw_ready),
    .rw_row              (rw_row),
    .rw_x                (rw_x),
    .rw_count            (rw_count),
    .rw_last             (rw_last),
    .rw_data             (rw_data),
    .beats_accepted      (beats_accepted),
    .beats_left          (beats_left),
    .cdef_read_accept    (cdef_pixel_accept),
    .cdef_reads_accepted (cdef_pixels_accepted),
    .cdef_reads_issued   (cdef_pixels_issued),
    .cdef_read_issue     (cdef_pixel_issue),
    .lr_read_accept      (lr_pixel_accept),
    .lr_reads_accepted   (lr_pixels_accepted),
    .lr_reads_issued     (lr_pixels_issued),
    .lr_read_issue       (lr_pixel_issue),
    .cdef_write_valid    (cdef_write_valid),
    .cdef_write_ready    (cdef_write_ready),
    .lr_write_valid      (lr_write_valid),
    .lr_write_ready      (lr_write_ready),
    .write_row           (write_row),
    .write_word0         (write_word0),
    .write_word1         (write_word1),
    .write_need0         (write_need0),
    .write_need1         (write_need1),
    .write_mask0         (write_mask0),
    .write_mask1         (write_mask1),
    .write_data0         (write_data0),
    .write_data1         (write_data1),
    .write_last          (write_last),
    .seam_load_w         (seam_load_w),
    .seam_load_e         (seam_load_e),
    .seam_free_w         (seam_free_w),
    .seam_free_e         (seam_free_e),
    .seam_addr           (seam_write_addr),
    .seam_data           (seam_write_data),
    .seam_last           (seam_write_last),
    .error_width         (error_width),
    .error_code          (error_code)
  );

  // CDEF ROW BUFFER
  logic           cdef_hold;
  logic           cdef_read_group;
  logic [1:0]     cdef_read_side;
  logic [1:0][7:0] cdef_read_addr;
  logic [1:0][119:0] cdef_bank_data;
  logic [1:0]     cdef_lookup_row;
  logic [10:0]    cdef_lookup_x;
  logic [11:0]    cdef_lookup_mask0;
  logic [119:0]   cdef_lookup_data0;
  logic [11:0]    cdef_lookup_mask1;
  logic [119:0]   cdef_lookup_data1;
  logic [1:0]     cdef_fill_enable;
  logic [1:0]     cdef_fill_group;
  logic [1:0][7:0] cdef_fill_addr;
  logic [1:0]     cdef_drain_enable;
  logic [1:0]     cdef_drain_group;
  logic [1:0][7:0] cdef_drain_addr;
  logic [1:0][1:0][119:0] cdef_drain_data;

  write_gather #(
    .DEPTH    (GATHER_DEPTH),
    .ROW_BITS (2),
    .GROUPS   (1)
  ) u_cdef_gather (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write_valid  (cdef_write_valid),
    .write_ready  (cdef_write_ready),
    .write_row    (write_row[1:0]),
    .write_word0  (write_word0),
    .write_word1  (write_word1),
    .write_need0  (write_need0),
    .write_need1  (write_need1),
    .write_mask0  (write_mask0),
    .write_mask1  (write_mask1),
    .write_data0  (write_data0),
    .write_data1  (write_data1),
    .write_last   (write_last),
    .read_issue   (cdef_pixel_issue),
    .read_group   (cdef_read_group),
    .lookup_row   (cdef_lookup_row),
    .lookup_x     (cdef_lookup_x),
    .lookup_mask0 (cdef_lookup_mask0),
    .lookup_data0 (cdef_lookup_data0),
    .lookup_mask1 (cdef_lookup_mask1),
    .lookup_data1 (cdef_lookup_data1),
    .bank_data    (cdef_bank_data),
    .fill_enable  (cdef_fill_enable),
    .fill_group   (cdef_fill_group),
    .fill_addr    (cdef_fill_addr),
    .drain_enable (cdef_drain_enable),
    .drain_group  (cdef_drain_group),
    .drain_addr   (cdef_drain_addr),
    .drain_data   (cdef_drain_data),
    .hold         (cdef_hold)
  );

  pixel_buffer #(
    .GROUPS (1)
  ) u_cdef (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_enable  (cdef_pixel_issue),
    .read_group   (cdef_read_group),
    .read_side    (cdef_read_side),
    .read_addr    (cdef_read_addr),
    .fill_enable  (cdef_fill_enable),
    .fill_group   (cdef_fill_group),
    .fill_addr    (cdef_fill_addr),
    .drain_enable (cdef_drain_enable),
    .drain_group  (cdef_drain_group),
    .drain_addr   (cdef_drain_addr),
    .drain_data   (cdef_drain_data),
    .bank_data    (cdef_bank_data)
  );

  read_path #(
    .RESTORATION (1'b0),
    .ROW_BITS    (2)
  ) u_cdef_read (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .enable          (enable),
    .luma_limit      (luma_limit),
    .chroma_limit    (chroma_limit),
    .req_valid       (cdef_req_valid),
    .req_ready       (cdef_req_ready),
    .req_row         ({2'b00, cdef_req_row}),
    .req_x           (cdef_req_x),
    .req_last        (1'b0),
    .rsp_valid       (cdef_rsp_valid),
    .rsp_ready       (cdef_rsp_ready),
    .rsp_data        (cdef_rsp_data),
    .beats_accepted  (beats_accepted),
    .beats_left      (beats_left),
    .pixel_accept    (cdef_pixel_accept),
    .pixels_accepted (cdef_pixels_accepted),
    .pixels_issued   (cdef_pixels_issued),
    .pixel_issue     (cdef_pixel_issue),
    .hold            (cdef_hold),
    .read_group      (cdef_read_group),
    .read_side       (cdef_read_side),
    .read_addr       (cdef_read_addr),
    .bank_data       (cdef_bank_data),
    .lookup_row      (cdef_lookup_row),
    .lookup_x        (cdef_lookup_x),
    .lookup_mask0    (cdef_lookup_mask0),
    .lookup_data0    (cdef_lookup_data0),
    .lookup_mask1    (cdef_lookup_mask1),
    .lookup_data1    (cdef_lookup_data1),
    .seam_issue_w    (),
    .seam_issue_e    (),
    .seam_addr       (),
    .seam_last       (),
    .seam_open_w     (1'b0),
    .seam_open_e     (1'b0),
    .seam_capture_w  (),
    .seam_capture_e  (),
    .seam_data       (60'd0),
    .error_row       ()
  );

  // STRIPE-BOUNDARY BUFFER
  logic           lr_hold;
  logic           lr_read_group;
  logic [1:0]     lr_read_side;
  logic [1:0][7:0] lr_read_addr;
  logic [1:0][119:0] lr_bank_data;
  logic [2:0]     lr_lookup_row;
  logic [10:0]    lr_lookup_x;
  logic [11:0]    lr_lookup_mask0;
  logic [119:0]   lr_lookup_data0;
  logic [11:0]    lr_lookup_mask1;
  logic [119:0]   lr_lookup_data1;
  logic [1:0]     lr_fill_enable;
  logic [1:0]     lr_fill_group;
  logic [1:0][7:0] lr_fill_addr;
  logic [1:0]     lr_drain_enable;
  logic [1:0]     lr_drain_group;
  logic [1:0][7:0] lr_drain_addr;
  logic [1:0][1:0][119:0] lr_drain_data;

  write_gather #(
    .DEPTH    (GATHER_DEPTH),
    .ROW_BITS (3),
    .GROUPS   (2)
  ) u_lr_gather (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write_valid  (lr_write_valid),
    .write_ready  (lr_write_ready),
    .write_row    (write_row),
    .write_word0  (write_word0),
    .write_word1  (write_word1),
    .write_need0  (write_need0),
    .write_need1  (write_need1),
    .write_mask0  (write_mask0),
    .write_mask1  (write_mask1),
    .write_data0  (write_data0),
    .write_data1  (write_data1),
    .write_last   (write_last),
    .read_issue   (lr_pixel_issue),
    .read_group   (lr_read_group),
    .lookup_row   (lr_lookup_row),
    .lookup_x     (lr_lookup_x),
    .lookup_mask0 (lr_lookup_mask0),
    .lookup_data0 (lr_lookup_data0),
    .lookup_mask1 (lr_lookup_mask1),
    .lookup_data1 (lr_lookup_data1),
    .bank_data    (lr_bank_data),
    .fill_enable  (lr_fill_enable),
    .fill_group   (lr_fill_group),
    .fill_addr    (lr_fill_addr),
    .drain_enable (lr_drain_enable),
    .drain_group  (lr_drain_group),
    .drain_addr   (lr_drain_addr),
    .drain_data   (lr_drain_data),
    .hold         (lr_hold)
  );

  pixel_buffer #(
    .GROUPS (2)
  ) u_lr (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .read_enable  (lr_pixel_issue),
    .read_group   (lr_read_group),
    .read_side    (lr_read_side),
    .read_addr    (lr_read_addr),
    .fill_enable  (lr_fill_enable),
    .fill_group   (lr_fill_group),
    .fill_addr    (lr_fill_addr),
    .drain_enable (lr_drain_enable),
    .drain_group  (lr_drain_group),
    .drain_addr   (lr_drain_addr),
    .drain_data   (lr_drain_data),
    .bank_data    (lr_bank_data)
  );

  logic        seam_issue_w;
  logic        seam_issue_e;
  logic [6:0]  seam_read_addr;
  logic        seam_read_last;
  logic        seam_open_w;
  logic        seam_open_e;
  logic        seam_capture_w;
  logic        seam_capture_e;
  logic [59:0] seam_read_data;
  logic        error_lr_row;

  read_path #(
    .RESTORATION (1'b1),
    .ROW_BITS    (3)
  ) u_lr_read (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .enable          (enable),
    .luma_limit      (luma_limit),
    .chroma_limit    (chroma_limit),
    .req_valid       (lr_req_valid),
    .req_ready       (lr_req_ready),
    .req_row         (lr_req_row),
    .req_x           (lr_req_x),
    .req_last        (lr_req_last),
    .rsp_valid       (lr_rsp_valid),
    .rsp_ready       (lr_rsp_ready),
    .rsp_data        (lr_rsp_data),
    .beats_accepted  (beats_accepted),
    .beats_left      (beats_left),
    .pixel_accept    (lr_pixel_accept),
    .pixels_accepted (lr_pixels_accepted),
    .pixels_issued   (lr_pixels_issued),
    .pixel_issue     (lr_pixel_issue),
    .hold            (lr_hold),
    .read_group      (lr_read_group),
    .read_side       (lr_read_side),
    .read_addr       (lr_read_addr),
    .bank_data       (lr_bank_data),
    .lookup_row      (lr_lookup_row),
    .lookup_x        (lr_lookup_x),
    .lookup_mask0    (lr_lookup_mask0),
    .lookup_data0    (lr_lookup_data0),
    .lookup_mask1    (lr_lookup_mask1),
    .lookup_data1    (lr_lookup_data1),
    .seam_issue_w    (seam_issue_w),
    .seam_issue_e    (seam_issue_e),
    .seam_addr       (seam_read_addr),
    .seam_last       (seam_read_last),
    .seam_open_w     (seam_open_w),
    .seam_open_e     (seam_open_e),
    .seam_capture_w  (seam_capture_w),
    .seam_capture_e  (seam_capture_e),
    .seam_data       (seam_read_data),
    .error_row       (error_lr_row)
  );

  // SEAM PORT
  seam_port u_seam (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .seq_frame_start (seq_frame_start),
    .write_load_w    (seam_load_w),
    .write_load_e    (seam_load_e),
    .write_addr      (seam_write_addr),
    .write_data      (seam_write_data),
    .write_last      (seam_write_last),
    .write_free_w    (seam_free_w),
    .write_free_e    (seam_free_e),
    .read_issue_w    (seam_issue_w),
    .read_issue_e    (seam_issue_e),
    .read_addr       (seam_read_addr),
    .read_last       (seam_read_last),
    .read_open_w     (seam_open_w),
    .read_open_e     (seam_open_e),
    .read_capture_w  (seam_capture_w),
    .read_capture_e  (seam_capture_e),
    .read_data       (seam_read_data),
    .seam_w_wr_valid (seam_w_wr_valid),
    .seam_w_wr_ready (seam_w_wr_ready),
    .seam_w_wr_addr  (seam_w_wr_addr),
    .seam_w_wr_data  (seam_w_wr_data),
    .seam_w_wr_last  (seam_w_wr_last),
    .seam_w_rd_valid (seam_w_rd_valid),
    .seam_w_rd_addr  (seam_w_rd_addr),
    .seam_w_rd_last  (seam_w_rd_last),
    .seam_w_rd_open  (seam_w_rd_open),
    .seam_w_rd_data  (seam_w_rd_data),
    .seam_e_wr_valid (seam_e_wr_valid),
    .seam_e_wr_ready (seam_e_wr_ready),
    .seam_e_wr_addr  (seam_e_wr_addr),
    .seam_e_wr_data  (seam_e_wr_data),
    .seam_e_wr_last  (seam_e_wr_last),
    .seam_e_rd_valid (seam_e_rd_valid),
    .seam_e_rd_addr  (seam_e_rd_addr),
    .seam_e_rd_last  (seam_e_rd_last),
    .seam_e_rd_open  (seam_e_rd_open),
    .seam_e_rd_data  (seam_e_rd_data)
  );

  // ERROR EVENTS
  logic [2:0] error_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= {error_lr_row, error_code, error_width};
    end
  end

  assign err_event = {err_left_addr, error_q};

endmodule
