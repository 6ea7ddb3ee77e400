// Top level of Pinnacle-CTX with four tile columns, the seam buffers, the sequencer and the APB registers.
module pinnacle_ctx (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           apb_pclk,
  input  logic           apb_presetn,
  input  logic [11:0]    apb_paddr,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [33:0]    scan_in,
  output logic [33:0]    scan_out,
  input  logic           col0_ctx_req_valid,
  output logic           col0_ctx_req_ready,
  input  logic           col0_ctx_req_update,
  input  logic           col0_ctx_req_left,
  input  logic [5:0]     col0_ctx_req_addr,
  input  logic [7:0]     col0_ctx_req_mask,
  input  logic [255:0]   col0_ctx_req_data,
  input  logic           col0_ctx_req_sb_end,
  input  logic           col0_ctx_req_sbrow_end,
  output logic           col0_ctx_rsp_valid,
  input  logic           col0_ctx_rsp_ready,
  output logic [255:0]   col0_ctx_rsp_data,
  input  logic           col0_rw_valid,
  output logic           col0_rw_ready,
  input  logic [3:0]     col0_rw_row,
  input  logic [10:0]    col0_rw_x,
  input  logic [3:0]     col0_rw_count,
  input  logic           col0_rw_last,
  input  logic [119:0]   col0_rw_data,
  input  logic           col0_cdef_req_valid,
  output logic           col0_cdef_req_ready,
  input  logic [1:0]     col0_cdef_req_row,
  input  logic [10:0]    col0_cdef_req_x,
  output logic           col0_cdef_rsp_valid,
  input  logic           col0_cdef_rsp_ready,
  output logic [119:0]   col0_cdef_rsp_data,
  input  logic           col0_lr_req_valid,
  output logic           col0_lr_req_ready,
  input  logic [3:0]     col0_lr_req_row,
  input  logic [10:0]    col0_lr_req_x,
  input  logic           col0_lr_req_last,
  output logic           col0_lr_rsp_valid,
  input  logic           col0_lr_rsp_ready,
  output logic [119:0]   col0_lr_rsp_data,
  input  logic           col1_ctx_req_valid,
  output logic           col1_ctx_req_ready,
  input  logic           col1_ctx_req_update,
  input  logic           col1_ctx_req_left,
  input  logic [5:0]     col1_ctx_req_addr,
  input  logic [7:0]     col1_ctx_req_mask,
  input  logic [255:0]   col1_ctx_req_data,
  input  logic           col1_ctx_req_sb_end,
  input  logic           col1_ctx_req_sbrow_end,
  output logic           col1_ctx_rsp_valid,
  input  logic           col1_ctx_rsp_ready,
  output logic [255:0]   col1_ctx_rsp_data,
  input  logic           col1_rw_valid,
  output logic           col1_rw_ready,
  input  logic [3:0]     col1_rw_row,
  input  logic [10:0]    col1_rw_x,
  input  logic [3:0]     col1_rw_count,
  input  logic           col1_rw_last,
  input  logic [119:0]   col1_rw_data,
  input  logic           col1_cdef_req_valid,
  output logic           col1_cdef_req_ready,
  input  logic [1:0]     col1_cdef_req_row,
  input  logic [10:0]    col1_cdef_req_x,
  output logic           col1_cdef_rsp_valid,
  input  logic           col1_cdef_rsp_ready,
  output logic [119:0]   col1_cdef_rsp_data,
  input  logic           col1_lr_req_valid,
  output logic           col1_lr_req_ready,
  input  logic [3:0]     col1_lr_req_row,
  input  logic [10:0]    col1_lr_req_x,
  input  logic           col1_lr_req_last,
  output logic           col1_lr_rsp_valid,
  input  logic           col1_lr_rsp_ready,
  output logic [119:0]   col1_lr_rsp_data,
  input  logic           col2_ctx_req_valid,
  output logic           col2_ctx_req_ready,
  input  logic           col2_ctx_req_update,
  input  logic           col2_ctx_req_left,
  input  logic [5:0]     col2_ctx_req_addr,
  input  logic [7:0]     col2_ctx_req_mask,
  input  logic [255:0]   col2_ctx_req_data,
  input  logic           col2_ctx_req_sb_end,
  input  logic           col2_ctx_req_sbrow_end,
  output logic           col2_ctx_rsp_valid,
  input  logic           col2_ctx_rsp_ready,
  output logic [255:0]   col2_ctx_rsp_data,
  input  logic           col2_rw_valid,
  output logic           col2_rw_ready,
  input  logic [3:0]     col2_rw_row,
  input  logic [10:0]    col2_rw_x,
  input  logic [3:0]     col2_rw_count,
  input  logic           col2_rw_last,
  input  logic [119:0]   col2_rw_data,
  input  logic           col2_cdef_req_valid,
  output logic           col2_cdef_req_ready,
  input  logic [1:0]     col2_cdef_req_row,
  input  logic [10:0]    col2_cdef_req_x,
  output logic           col2_cdef_rsp_valid,
  input  logic           col2_cdef_rsp_ready,
  output logic [119:0]   col2_cdef_rsp_data,
  input  logic           col2_lr_req_valid,
  output logic           col2_lr_req_ready,
  input  logic [3:0]     col2_lr_req_row,
  input  logic [10:0]    col2_lr_req_x,
  input  logic           col2_lr_req_last,
  output logic           col2_lr_rsp_valid,
  input  logic           col2_lr_rsp_ready,
  output logic [119:0]   col2_lr_rsp_data,
  input  logic           col3_ctx_req_valid,
  output logic           col3_ctx_req_ready,
  input  logic           col3_ctx_req_update,
  input  logic           col3_ctx_req_left,
  input  logic [5:0]     col3_ctx_req_addr,
  input  logic [7:0]     col3_ctx_req_mask,
  input  logic [255:0]   col3_ctx_req_data,
  input  logic           col3_ctx_req_sb_end,
  input  logic           col3_ctx_req_sbrow_end,
  output logic           col3_ctx_rsp_valid,
  input  logic           col3_ctx_rsp_ready,
  output logic [255:0]   col3_ctx_rsp_data,
  input  logic           col3_rw_valid,
  output logic           col3_rw_ready,
  input  logic [3:0]     col3_rw_row,
  input  logic [10:0]    col3_rw_x,
  input  logic [3:0]     col3_rw_count,
  input  logic           col3_rw_last,
  input  logic [119:0]   col3_rw_data,
  input  logic           col3_cdef_req_valid,
  output logic           col3_cdef_req_ready,
  input  logic [1:0]     col3_cdef_req_row,
  input  logic [10:0]    col3_cdef_req_x,
  output logic           col3_cdef_rsp_valid,
  input  logic           col3_cdef_rsp_ready,
  output logic [119:0]   col3_cdef_rsp_data,
  input  logic           col3_lr_req_valid,
  output logic           col3_lr_req_ready,
  input  logic [3:0]     col3_lr_req_row,
  input  logic [10:0]    col3_lr_req_x,
  input  logic           col3_lr_req_last,
  output logic           col3_lr_rsp_valid,
  input  logic           col3_lr_rsp_ready,
  output logic [119:0]   col3_lr_rsp_data
);

  logic             core_reset_early_n;
  logic             config_reset_n;
  logic             sequencer_reset_n;
  logic             west_edge_reset_n;
  logic             east_edge_reset_n;
  logic [2:0]       seam_reset_n;
  logic [3:0]       column_reset_n;
  logic             apb_reset_n;

  logic             config_request;
  logic             config_acknowledge;
  logic [48:0]      config_data;
  logic             status_request;
  logic             status_acknowledge;
  logic [56:0]      status_data;
  logic             core_alive;

  logic [3:0]       column_enable;
  logic [3:0][10:0] tile_width;
  logic             frame_start;
  logic             sequencer_frame_start;
  logic [3:0]       sequencer_enable;
  logic [2:0]       seam_frame_start;
  logic [2:0][1:0]  seam_enable;
  logic [3:0]       column_frame_start;
  logic [3:0]       column_enable_local;
  logic [3:0][10:0] column_width;
  logic [3:0]       seq_go;
  logic [3:0]       seq_row_done;
  logic [3:0][7:0]  row_count;
  logic [3:0][3:0]  err_event;
  logic [3:0]       seam_west_error;
  logic [3:0]       seam_east_error;

  logic [3:0]       seam_w_wr_valid;
  logic [3:0]       seam_w_wr_ready;
  logic [3:0][6:0]  seam_w_wr_addr;
  logic [3:0][59:0] seam_w_wr_data;
  logic [3:0]       seam_w_wr_last;
  logic [3:0]       seam_w_rd_valid;
  logic [3:0][6:0]  seam_w_rd_addr;
  logic [3:0]       seam_w_rd_last;
  logic [3:0]       seam_w_rd_open;
  logic [3:0][59:0] seam_w_rd_data;
  logic [3:0]       seam_e_wr_valid;
  logic [3:0]       seam_e_wr_ready;
  logic [3:0][6:0]  seam_e_wr_addr;
  logic [3:0][59:0] seam_e_wr_data;
  logic [3:0]       seam_e_wr_last;
  logic [3:0]       seam_e_rd_valid;
  logic [3:0][6:0]  seam_e_rd_addr;
  logic [3:0]       seam_e_rd_last;
  logic [3:0]       seam_e_rd_open;
  logic [3:0][59:0] seam_e_rd_data;

  logic             west_edge_ready;
  logic             west_edge_open;
  logic             west_edge_error;
  logic             east_edge_ready;
  logic             east_edge_open;
  logic             east_edge_error;

  // RESETS
  // The core reset is synchronized at the band's west end and pipelined by two stages to every
  // load. The second stage is a copy in each region (sequencer, each seam pair, each partition,
  // each edge), so that no single-cycle reset net spans the band. Synthesis keeps the copies apart.
  reset_sync #(
    .PIPELINE (1)
  ) u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_early_n)
  );

  reset_stage u_config_reset (
    .clk         (core_clk),
    .reset_in_n  (core_reset_early_n),
    .reset_pin_n (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (config_reset_n)
  );

  reset_stage u_sequencer_reset (
    .clk         (core_clk),
    .reset_in_n  (core_reset_early_n),
    .reset_pin_n (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (sequencer_reset_n)
  );

  reset_stage u_west_edge_reset (
    .clk         (core_clk),
    .reset_in_n  (core_reset_early_n),
    .reset_pin_n (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (west_edge_reset_n)
  );

  reset_stage u_east_edge_reset (
    .clk         (core_clk),
    .reset_in_n  (core_reset_early_n),
    .reset_pin_n (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (east_edge_reset_n)
  );

  for (genvar b = 0; b < 3; b++) begin : g_seam_reset
    reset_stage u_reset (
      .clk         (core_clk),
      .reset_in_n  (core_reset_early_n),
      .reset_pin_n (core_rst_n),
      .test_mode   (test_mode),
      .reset_out_n (seam_reset_n[b])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_column_reset
    reset_stage u_reset (
      .clk         (core_clk),
      .reset_in_n  (core_reset_early_n),
      .reset_pin_n (core_rst_n),
      .test_mode   (test_mode),
      .reset_out_n (column_reset_n[c])
    );
  end

  reset_sync #(
    .PIPELINE (0)
  ) u_apb_reset (
    .clk         (apb_pclk),
    .reset_in_n  (apb_presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n)
  );

  // APB REGISTERS
  apb_regfile u_regs (
    .clk                (apb_pclk),
    .rst_n              (apb_reset_n),
    .test_enable        (scan_en),
    .paddr              (apb_paddr),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .config_data        (config_data),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_data        (status_data),
    .core_alive         (core_alive)
  );

  // CORE CONFIGURATION
  core_config u_config (
    .clk                (core_clk),
    .rst_n              (config_reset_n),
    .test_enable        (scan_en),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .config_data        (config_data),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_data        (status_data),
    .core_alive         (core_alive),
    .err_event          (err_event),
    .seam_west_error    (seam_west_error),
    .seam_east_error    (seam_east_error),
    .row_count          (row_count),
    .column_enable      (column_enable),
    .tile_width         (tile_width),
    .frame_start        (frame_start)
  );

  // LOCAL CONFIGURATION COPIES
  // Frame start, enables and widths reach each region through a register of its own, so every
  // load sees them one cycle after the core takes the transfer.
  control_stage #(
    .WIDTH (5)
  ) u_sequencer_control (
    .clk      (core_clk),
    .data_in  ({frame_start, column_enable}),
    .data_out ({sequencer_frame_start, sequencer_enable})
  );

  for (genvar b = 0; b < 3; b++) begin : g_seam_control
    control_stage #(
      .WIDTH (3)
    ) u_control (
      .clk      (core_clk),
      .data_in  ({frame_start, column_enable[b+1], column_enable[b]}),
      .data_out ({seam_frame_start[b], seam_enable[b]})
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_column_control
    control_stage #(
      .WIDTH (13)
    ) u_control (
      .clk      (core_clk),
      .data_in  ({frame_start, column_enable[c], tile_width[c]}),
      .data_out ({column_frame_start[c], column_enable_local[c], column_width[c]})
    );
  end

  // SEQUENCER
  row_sequencer u_sequencer (
    .clk           (core_clk),
    .rst_n         (sequencer_reset_n),
    .frame_start   (sequencer_frame_start),
    .column_enable (sequencer_enable),
    .row_done      (seq_row_done),
    .go            (seq_go),
    .row_count     (row_count)
  );

  // TILE COLUMNS
  tile_column u_col0 (
    .core_clk          (core_clk),
    .core_rst_n        (column_reset_n[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .ctx_req_valid     (col0_ctx_req_valid),
    .ctx_req_ready     (col0_ctx_req_ready),
    .ctx_req_update    (col0_ctx_req_update),
    .ctx_req_left      (col0_ctx_req_left),
    .ctx_req_addr      (col0_ctx_req_addr),
    .ctx_req_mask      (col0_ctx_req_mask),
    .ctx_req_data      (col0_ctx_req_data),
    .ctx_req_sb_end    (col0_ctx_req_sb_end),
    .ctx_req_sbrow_end (col0_ctx_req_sbrow_end),
    .ctx_rsp_valid     (col0_ctx_rsp_valid),
    .ctx_rsp_ready     (col0_ctx_rsp_ready),
    .ctx_rsp_data      (col0_ctx_rsp_data),
    .rw_valid          (col0_rw_valid),
    .rw_ready          (col0_rw_ready),
    .rw_row            (col0_rw_row),
    .rw_x              (col0_rw_x),
    .rw_count          (col0_rw_count),
    .rw_last           (col0_rw_last),
    .rw_data           (col0_rw_data),
    .cdef_req_valid    (col0_cdef_req_valid),
    .cdef_req_ready    (col0_cdef_req_ready),
    .cdef_req_row      (col0_cdef_req_row),
    .cdef_req_x        (col0_cdef_req_x),
    .cdef_rsp_valid    (col0_cdef_rsp_valid),
    .cdef_rsp_ready    (col0_cdef_rsp_ready),
    .cdef_rsp_data     (col0_cdef_rsp_data),
    .lr_req_valid      (col0_lr_req_valid),
    .lr_req_ready      (col0_lr_req_ready),
    .lr_req_row        (col0_lr_req_row),
    .lr_req_x          (col0_lr_req_x),
    .lr_req_last       (col0_lr_req_last),
    .lr_rsp_valid      (col0_lr_rsp_valid),
    .lr_rsp_ready      (col0_lr_rsp_ready),
    .lr_rsp_data       (col0_lr_rsp_data),
    .seam_w_wr_valid   (seam_w_wr_valid[0]),
    .seam_w_wr_ready   (seam_w_wr_ready[0]),
    .seam_w_wr_addr    (seam_w_wr_addr[0]),
    .seam_w_wr_data    (seam_w_wr_data[0]),
    .seam_w_wr_last    (seam_w_wr_last[0]),
    .seam_w_rd_valid   (seam_w_rd_valid[0]),
    .seam_w_rd_addr    (seam_w_rd_addr[0]),
    .seam_w_rd_last    (seam_w_rd_last[0]),
    .seam_w_rd_open    (seam_w_rd_open[0]),
    .seam_w_rd_data    (seam_w_rd_data[0]),
    .seam_e_wr_valid   (seam_e_wr_valid[0]),
    .seam_e_wr_ready   (seam_e_wr_ready[0]),
    .seam_e_wr_addr    (seam_e_wr_addr[0]),
    .seam_e_wr_data    (seam_e_wr_data[0]),
    .seam_e_wr_last    (seam_e_wr_last[0]),
    .seam_e_rd_valid   (seam_e_rd_valid[0]),
    .seam_e_rd_addr    (seam_e_rd_addr[0]),
    .seam_e_rd_last    (seam_e_rd_last[0]),
    .seam_e_rd_open    (seam_e_rd_open[0]),
    .seam_e_rd_data    (seam_e_rd_data[0]),
    .cfg_enable        (column_enable_local[0]),
    .cfg_tile_width    (column_width[0]),
    .seq_go            (seq_go[0]),
    .seq_frame_start   (column_frame_start[0]),
    .seq_row_done      (seq_row_done[0]),
    .err_event         (err_event[0])
  );

  tile_column u_col1 (
    .core_clk          (core_clk),
    .core_rst_n        (column_reset_n[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .ctx_req_valid     (col1_ctx_req_valid),
    .ctx_req_ready     (col1_ctx_req_ready),
    .ctx_req_update    (col1_ctx_req_update),
    .ctx_req_left      (col1_ctx_req_left),
    .ctx_req_addr      (col1_ctx_req_addr),
    .ctx_req_mask      (col1_ctx_req_mask),
    .ctx_req_data      (col1_ctx_req_data),
    .ctx_req_sb_end    (col1_ctx_req_sb_end),
    .ctx_req_sbrow_end (col1_ctx_req_sbrow_end),
    .ctx_rsp_valid     (col1_ctx_rsp_valid),
    .ctx_rsp_ready     (col1_ctx_rsp_ready),
    .ctx_rsp_data      (col1_ctx_rsp_data),
    .rw_valid          (col1_rw_valid),
    .rw_ready          (col1_rw_ready),
    .rw_row            (col1_rw_row),
    .rw_x              (col1_rw_x),
    .rw_count          (col1_rw_count),
    .rw_last           (col1_rw_last),
    .rw_data           (col1_rw_data),
    .cdef_req_valid    (col1_cdef_req_valid),
    .cdef_req_ready    (col1_cdef_req_ready),
    .cdef_req_row      (col1_cdef_req_row),
    .cdef_req_x        (col1_cdef_req_x),
    .cdef_rsp_valid    (col1_cdef_rsp_valid),
    .cdef_rsp_ready    (col1_cdef_rsp_ready),
    .cdef_rsp_data     (col1_cdef_rsp_data),
    .lr_req_valid      (col1_lr_req_valid),
    .lr_req_ready      (col1_lr_req_ready),
    .lr_req_row        (col1_lr_req_row),
    .lr_req_x          (col1_lr_req_x),
    .lr_req_last       (col1_lr_req_last),
    .lr_rsp_valid      (col1_lr_rsp_valid),
    .lr_rsp_ready      (col1_lr_rsp_ready),
    .lr_rsp_data       (col1_lr_rsp_data),
    .seam_w_wr_valid   (seam_w_wr_valid[1]),
    .seam_w_wr_ready   (seam_w_wr_ready[1]),
    .seam_w_wr_addr    (seam_w_wr_addr[1]),
    .seam_w_wr_data    (seam_w_wr_data[1]),
    .seam_w_wr_last    (seam_w_wr_last[1]),
    .seam_w_rd_valid   (seam_w_rd_valid[1]),
    .seam_w_rd_addr    (seam_w_rd_addr[1]),
    .seam_w_rd_last    (seam_w_rd_last[1]),
    .seam_w_rd_open    (seam_w_rd_open[1]),
    .seam_w_rd_data    (seam_w_rd_data[1]),
    .seam_e_wr_valid   (seam_e_wr_valid[1]),
    .seam_e_wr_ready   (seam_e_wr_ready[1]),
    .seam_e_wr_addr    (seam_e_wr_addr[1]),
    .seam_e_wr_data    (seam_e_wr_data[1]),
    .seam_e_wr_last    (seam_e_wr_last[1]),
    .seam_e_rd_valid   (seam_e_rd_valid[1]),
    .seam_e_rd_addr    (seam_e_rd_addr[1]),
    .seam_e_rd_last    (seam_e_rd_last[1]),
    .seam_e_rd_open    (seam_e_rd_open[1]),
    .seam_e_rd_data    (seam_e_rd_data[1]),
    .cfg_enable        (column_enable_local[1]),
    .cfg_tile_width    (column_width[1]),
    .seq_go            (seq_go[1]),
    .seq_frame_start   (column_frame_start[1]),
    .seq_row_done      (seq_row_done[1]),
    .err_event         (err_event[1])
  );

  tile_column u_col2 (
    .core_clk          (core_clk),
    .core_rst_n        (column_reset_n[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .ctx_req_valid     (col2_ctx_req_valid),
    .ctx_req_ready     (col2_ctx_req_ready),
    .ctx_req_update    (col2_ctx_req_update),
    .ctx_req_left      (col2_ctx_req_left),
    .ctx_req_addr      (col2_ctx_req_addr),
    .ctx_req_mask      (col2_ctx_req_mask),
    .ctx_req_data      (col2_ctx_req_data),
    .ctx_req_sb_end    (col2_ctx_req_sb_end),
    .ctx_req_sbrow_end (col2_ctx_req_sbrow_end),
    .ctx_rsp_valid     (col2_ctx_rsp_valid),
    .ctx_rsp_ready     (col2_ctx_rsp_ready),
    .ctx_rsp_data      (col2_ctx_rsp_data),
    .rw_valid          (col2_rw_valid),
    .rw_ready          (col2_rw_ready),
    .rw_row            (col2_rw_row),
    .rw_x              (col2_rw_x),
    .rw_count          (col2_rw_count),
    .rw_last           (col2_rw_last),
    .rw_data           (col2_rw_data),
    .cdef_req_valid    (col2_cdef_req_valid),
    .cdef_req_ready    (col2_cdef_req_ready),
    .cdef_req_row      (col2_cdef_req_row),
    .cdef_req_x        (col2_cdef_req_x),
    .cdef_rsp_valid    (col2_cdef_rsp_valid),
    .cdef_rsp_ready    (col2_cdef_rsp_ready),
    .cdef_rsp_data     (col2_cdef_rsp_data),
    .lr_req_valid      (col2_lr_req_valid),
    .lr_req_ready      (col2_lr_req_ready),
    .lr_req_row        (col2_lr_req_row),
    .lr_req_x          (col2_lr_req_x),
    .lr_req_last       (col2_lr_req_last),
    .lr_rsp_valid      (col2_lr_rsp_valid),
    .lr_rsp_ready      (col2_lr_rsp_ready),
    .lr_rsp_data       (col2_lr_rsp_data),
    .seam_w_wr_valid   (seam_w_wr_valid[2]),
    .seam_w_wr_ready   (seam_w_wr_ready[2]),
    .seam_w_wr_addr    (seam_w_wr_addr[2]),
    .seam_w_wr_data    (seam_w_wr_data[2]),
    .seam_w_wr_last    (seam_w_wr_last[2]),
    .seam_w_rd_valid   (seam_w_rd_valid[2]),
    .seam_w_rd_addr    (seam_w_rd_addr[2]),
    .seam_w_rd_last    (seam_w_rd_last[2]),
    .seam_w_rd_open    (seam_w_rd_open[2]),
    .seam_w_rd_data    (seam_w_rd_data[2]),
    .seam_e_wr_valid   (seam_e_wr_valid[2]),
    .seam_e_wr_ready   (seam_e_wr_ready[2]),
    .seam_e_wr_addr    (seam_e_wr_addr[2]),
    .seam_e_wr_data    (seam_e_wr_data[2]),
    .seam_e_wr_last    (seam_e_wr_last[2]),
    .seam_e_rd_valid   (seam_e_rd_valid[2]),
    .seam_e_rd_addr    (seam_e_rd_addr[2]),
    .seam_e_rd_last    (seam_e_rd_last[2]),
    .seam_e_rd_open    (seam_e_rd_open[2]),
    .seam_e_rd_data    (seam_e_rd_data[2]),
    .cfg_enable        (column_enable_local[2]),
    .cfg_tile_width    (column_width[2]),
    .seq_go            (seq_go[2]),
    .seq_frame_start   (column_frame_start[2]),
    .seq_row_done      (seq_row_done[2]),
    .err_event         (err_event[2])
  );

  tile_column u_col3 (
    .core_clk          (core_clk),
    .core_rst_n        (column_reset_n[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .ctx_req_valid     (col3_ctx_req_valid),
    .ctx_req_ready     (col3_ctx_req_ready),
    .ctx_req_update    (col3_ctx_req_update),
    .ctx_req_left      (col3_ctx_req_left),
    .ctx_req_addr      (col3_ctx_req_addr),
    .ctx_req_mask      (col3_ctx_req_mask),
    .ctx_req_data      (col3_ctx_req_data),
    .ctx_req_sb_end    (col3_ctx_req_sb_end),
    .ctx_req_sbrow_end (col3_ctx_req_sbrow_end),
    .ctx_rsp_valid     (col3_ctx_rsp_valid),
    .ctx_rsp_ready     (col3_ctx_rsp_ready),
    .ctx_rsp_data      (col3_ctx_rsp_data),
    .rw_valid          (col3_rw_valid),
    .rw_ready          (col3_rw_ready),
    .rw_row            (col3_rw_row),
    .rw_x              (col3_rw_x),
    .rw_count          (col3_rw_count),
    .rw_last           (col3_rw_last),
    .rw_data           (col3_rw_data),
    .cdef_req_valid    (col3_cdef_req_valid),
    .cdef_req_ready    (col3_cdef_req_ready),
    .cdef_req_row      (col3_cdef_req_row),
    .cdef_req_x        (col3_cdef_req_x),
    .cdef_rsp_valid    (col3_cdef_rsp_valid),
    .cdef_rsp_ready    (col3_cdef_rsp_ready),
    .cdef_rsp_data     (col3_cdef_rsp_data),
    .lr_req_valid      (col3_lr_req_valid),
    .lr_req_ready      (col3_lr_req_ready),
    .lr_req_row        (col3_lr_req_row),
    .lr_req_x          (col3_lr_req_x),
    .lr_req_last       (col3_lr_req_last),
    .lr_rsp_valid      (col3_lr_rsp_valid),
    .lr_rsp_ready      (col3_lr_rsp_ready),
    .lr_rsp_data       (col3_lr_rsp_data),
    .seam_w_wr_valid   (seam_w_wr_valid[3]),
    .seam_w_wr_ready   (seam_w_wr_ready[3]),
    .seam_w_wr_addr    (seam_w_wr_addr[3]),
    .seam_w_wr_data    (seam_w_wr_data[3]),
    .seam_w_wr_last    (seam_w_wr_last[3]),
    .seam_w_rd_valid   (seam_w_rd_valid[3]),
    .seam_w_rd_addr    (seam_w_rd_addr[3]),
    .seam_w_rd_last    (seam_w_rd_last[3]),
    .seam_w_rd_open    (seam_w_rd_open[3]),
    .seam_w_rd_data    (seam_w_rd_data[3]),
    .seam_e_wr_valid   (seam_e_wr_valid[3]),
    .seam_e_wr_ready   (seam_e_wr_ready[3]),
    .seam_e_wr_addr    (seam_e_wr_addr[3]),
    .seam_e_wr_data    (seam_e_wr_data[3]),
    .seam_e_wr_last    (seam_e_wr_last[3]),
    .seam_e_rd_valid   (seam_e_rd_valid[3]),
    .seam_e_rd_addr    (seam_e_rd_addr[3]),
    .seam_e_rd_last    (seam_e_rd_last[3]),
    .seam_e_rd_open    (seam_e_rd_open[3]),
    .seam_e_rd_data    (seam_e_rd_data[3]),
    .cfg_enable        (column_enable_local[3]),
    .cfg_tile_width    (column_width[3]),
    .seq_go            (seq_go[3]),
    .seq_frame_start   (column_frame_start[3]),
    .seq_row_done      (seq_row_done[3]),
    .err_event         (err_event[3])
  );
  // SEAM BUFFERS
  seam_buffer u_seam0 (
    .clk           (core_clk),
    .rst_n         (seam_reset_n[0]),
    .test_enable   (scan_en),
    .frame_start   (seam_frame_start[0]),
    .west_enable   (seam_enable[0][0]),
    .east_enable   (seam_enable[0][1]),
    .west_wr_valid (seam_e_wr_valid[0]),
    .west_wr_ready (seam_e_wr_ready[0]),
    .west_wr_addr  (seam_e_wr_addr[0]),
    .west_wr_data  (seam_e_wr_data[0]),
    .west_wr_last  (seam_e_wr_last[0]),
    .west_rd_valid (seam_e_rd_valid[0]),
    .west_rd_addr  (seam_e_rd_addr[0]),
    .west_rd_last  (seam_e_rd_last[0]),
    .west_rd_open  (seam_e_rd_open[0]),
    .west_rd_data  (seam_e_rd_data[0]),
    .west_error    (seam_east_error[0]),
    .east_wr_valid (seam_w_wr_valid[1]),
    .east_wr_ready (seam_w_wr_ready[1]),
    .east_wr_addr  (seam_w_wr_addr[1]),
    .east_wr_data  (seam_w_wr_data[1]),
    .east_wr_last  (seam_w_wr_last[1]),
    .east_rd_valid (seam_w_rd_valid[1]),
    .east_rd_addr  (seam_w_rd_addr[1]),
    .east_rd_last  (seam_w_rd_last[1]),
    .east_rd_open  (seam_w_rd_open[1]),
    .east_rd_data  (seam_w_rd_data[1]),
    .east_error    (seam_west_error[1])
  );

  seam_buffer u_seam1 (
    .clk           (core_clk),
    .rst_n         (seam_reset_n[1]),
    .test_enable   (scan_en),
    .frame_start   (seam_frame_start[1]),
    .west_enable   (seam_enable[1][0]),
    .east_enable   (seam_enable[1][1]),
    .west_wr_valid (seam_e_wr_valid[1]),
    .west_wr_ready (seam_e_wr_ready[1]),
    .west_wr_addr  (seam_e_wr_addr[1]),
    .west_wr_data  (seam_e_wr_data[1]),
    .west_wr_last  (seam_e_wr_last[1]),
    .west_rd_valid (seam_e_rd_valid[1]),
    .west_rd_addr  (seam_e_rd_addr[1]),
    .west_rd_last  (seam_e_rd_last[1]),
    .west_rd_open  (seam_e_rd_open[1]),
    .west_rd_data  (seam_e_rd_data[1]),
    .west_error    (seam_east_error[1]),
    .east_wr_valid (seam_w_wr_valid[2]),
    .east_wr_ready (seam_w_wr_ready[2]),
    .east_wr_addr  (seam_w_wr_addr[2]),
    .east_wr_data  (seam_w_wr_data[2]),
    .east_wr_last  (seam_w_wr_last[2]),
    .east_rd_valid (seam_w_rd_valid[2]),
    .east_rd_addr  (seam_w_rd_addr[2]),
    .east_rd_last  (seam_w_rd_last[2]),
    .east_rd_open  (seam_w_rd_open[2]),
    .east_rd_data  (seam_w_rd_data[2]),
    .east_error    (seam_west_error[2])
  );

  seam_buffer u_seam2 (
    .clk           (core_clk),
    .rst_n         (seam_reset_n[2]),
    .test_enable   (scan_en),
    .frame_start   (seam_frame_start[2]),
    .west_enable   (seam_enable[2][0]),
    .east_enable   (seam_enable[2][1]),
    .west_wr_valid (seam_e_wr_valid[2]),
    .west_wr_ready (seam_e_wr_ready[2]),
    .west_wr_addr  (seam_e_wr_addr[2]),
    .west_wr_data  (seam_e_wr_data[2]),
    .west_wr_last  (seam_e_wr_last[2]),
    .west_rd_valid (seam_e_rd_valid[2]),
    .west_rd_addr  (seam_e_rd_addr[2]),
    .west_rd_last  (seam_e_rd_last[2]),
    .west_rd_open  (seam_e_rd_open[2]),
    .west_rd_data  (seam_e_rd_data[2]),
    .west_error    (seam_east_error[2]),
    .east_wr_valid (seam_w_wr_valid[3]),
    .east_wr_ready (seam_w_wr_ready[3]),
    .east_wr_addr  (seam_w_wr_addr[3]),
    .east_wr_data  (seam_w_wr_data[3]),
    .east_wr_last  (seam_w_wr_last[3]),
    .east_rd_valid (seam_w_rd_valid[3]),
    .east_rd_addr  (seam_w_rd_addr[3]),
    .east_rd_last  (seam_w_rd_last[3]),
    .east_rd_open  (seam_w_rd_open[3]),
    .east_rd_data  (seam_w_rd_data[3]),
    .east_error    (seam_west_error[3])
  );

  // MISSING EDGE NEIGHBOURS
  // Column 0 has no west neighbour and column 3 no east neighbour. Their writes are taken
  // and dropped, their reads return zero, and both raise the side's error bit.
  always_ff @(posedge core_clk) begin
    if (!west_edge_reset_n) begin
      west_edge_ready <= 1'b0;
      west_edge_open <= 1'b0;
      west_edge_error <= 1'b0;
    end else begin
      west_edge_ready <= 1'b1;
      west_edge_open <= !(seam_w_rd_valid[0] && seam_w_rd_last[0]);
      west_edge_error <= (seam_w_wr_valid[0] && west_edge_ready) || seam_w_rd_valid[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!east_edge_reset_n) begin
      east_edge_ready <= 1'b0;
      east_edge_open <= 1'b0;
      east_edge_error <= 1'b0;
    end else begin
      east_edge_ready <= 1'b1;
      east_edge_open <= !(seam_e_rd_valid[3] && seam_e_rd_last[3]);
      east_edge_error <= (seam_e_wr_valid[3] && east_edge_ready) || seam_e_rd_valid[3];
    end
  end

  assign seam_w_wr_ready[0] = west_edge_ready;
  assign seam_w_rd_open[0] = west_edge_open;
  assign seam_w_rd_data[0] = '0;
  assign seam_west_error[0] = west_edge_error;
  assign seam_e_wr_ready[3] = east_edge_ready;
  assign seam_e_rd_open[3] = east_edge_open;
  assign seam_e_rd_data[3] = '0;
  assign seam_east_error[3] = east_edge_error;

  // TOP SCAN CHAINS
  // Bits 32 and 33 are the top's own chains, which scan insertion connects.
  assign scan_out[33:32] = 2'b0;

endmodule
