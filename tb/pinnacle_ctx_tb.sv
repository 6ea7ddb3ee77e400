`timescale 1ns/1ps

module pinnacle_ctx_tb;

  // SIZES AND LIMITS
  localparam int COLUMNS = 4;
  localparam int PORTS = 4;
  localparam int CTX = 0;
  localparam int RW = 1;
  localparam int CDEF = 2;
  localparam int LR = 3;
  localparam int ROW_SAMPLES = 1536;
  localparam int PIXEL_ROWS = 12;
  localparam int SEAMS = 6;
  localparam int SEAM_WORDS = 128;
  localparam int SNAPSHOTS = 8;
  localparam int CTX_RESPONSES = 5;
  localparam int READ_RESPONSES = 6;
  localparam int CORE_RESET_LENGTH = 16;               // core_clk cycles, the minimum length
  localparam int APB_RESET_LENGTH = 8;                 // apb_pclk cycles, the minimum length
  localparam int STALL_LIMIT = 4000;
  localparam int RELEASE_LIMIT = 64;
  localparam int PROBES = 128;
  localparam int CASE_RECORDS = 8192;
  localparam int REQUIRED_PIXEL_ACCESSES = 1000;
  localparam int REQUIRED_CTX_UPDATES = 500;
  localparam int WINDOW = 1000;
  localparam int SUSTAINED_BEATS = 60;
  localparam int SUSTAINED_START = 20;
  localparam int MIXED_BEATS = 60;
  localparam int MIXED_READS = 120;
  localparam int PARTIAL_BEATS = 33;
  localparam int PARTIAL_READS = 24;
  localparam int PARTIAL_READ_DELAY = 4;
  localparam int FRAME_STREAM = 300;
  localparam int DEADLOCK_LIMIT = 1000;
  localparam int SEAM_FRAMES = 24;
  localparam int SEAM_FRAME_ROWS = 8;
  localparam int SEAM_FRAME_LIMIT = 10000;
  localparam int ROW_PROBE_BASE = 16;

  // PORT COUNTS
  localparam int CTX_LATENCY = 4;
  localparam int CDEF_LATENCY = 5;
  localparam int LR_ROW_LATENCY = 5;
  localparam int LR_SEAM_LATENCY = 5;
  localparam int RW_ACCEPT_LATENCY = 0;
  localparam int RW_TO_READ_LATENCY = 6;               // beat in cycle 0, read of its samples in cycle 1
  localparam int SEAM_WRITE_TO_READ_LATENCY = 8;       // last seam beat to the data of a waiting read
  localparam int APB_ACCESS_CYCLES = 1;                // setup phase to the completing access cycle
  localparam int APB_RESET_FIRST_ACCESS = 3;           // apb_pclk cycles from the cycle of the release
  localparam int CORE_RESET_FIRST_ACCEPT_MIN = 45;
  localparam int CORE_RESET_FIRST_ACCEPT_MAX = 50;

  // A ready may stay high for this many cycles after the reset pin falls, counted from the first
  // rising edge with the pin low: the pin is taken by a two-flop synchronizer, two pipeline stages
  // and the partition's reset register.
  localparam int RESET_ENTRY_CYCLES = 5;

  // A response in an output register can still leave in the cycle after.
  localparam int RESET_RESPONSE_CYCLES = 6;

  // No port may be ready in this many cycles after the core reset pin rises, which the same
  // stages delay.
  localparam int RESET_EXIT_CYCLES = 5;

  localparam logic [31:0] ID_VALUE = 32'h5043_5458;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_FRAME = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_WIDTH0 = 12'h010;
  localparam logic [11:0] REG_ERROR = 12'h020;
  localparam logic [11:0] REG_ROWS = 12'h024;

  // CASE RECORD FIELDS
  localparam int OP_END = 0;
  localparam int OP_CTX = 1;
  localparam int OP_RW = 2;
  localparam int OP_CDEF = 3;
  localparam int OP_LR = 4;
  localparam int OP_APB_WRITE = 5;
  localparam int OP_APB_READ = 6;
  localparam int OP_APB_POLL = 7;
  localparam int OP_BARRIER = 8;
  localparam int OP_CONFIG = 9;
  localparam int OP_FRAME = 10;

  typedef struct packed {
    logic [63:0]  due;
    logic [15:0]  gap;
    logic [31:0]  tag;
    logic [7:0]   probe;
    logic [7:0]   wait_probe;
    logic [15:0]  wait_delta;
    logic         update;
    logic         left;
    logic [5:0]   addr;
    logic [7:0]   mask;
    logic         sb_end;
    logic         sbrow_end;
    logic [3:0]   row;
    logic [10:0]  x;
    logic [3:0]   count;
    logic         last;
    logic [255:0] data;
  } request_t;

  typedef struct packed {
    logic [255:0] data;
    logic [11:0]  known;
    logic         seam;
    logic [2:0]   seam_id;
    logic [31:0]  seam_row;
    logic [6:0]   seam_word;
    logic [63:0]  accept_cycle;
    logic [63:0]  ready_low_mark;
    logic         uncontended;
    logic [31:0]  tag;
    logic [7:0]   probe;
    logic [3:0]   row;
    logic [10:0]  x;
    logic         left;
  } expect_t;

  // DUT PINS
  logic         core_clk;
  logic         core_rst_n;
  logic         apb_pclk;
  logic         apb_presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  localparam int APB_WAIT_LIMIT = 4;
  int           apb_wait_count = 0;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [33:0]  scan_in;
  logic [33:0]  scan_out;

  logic         ctx_req_valid [COLUMNS];
  logic         ctx_req_ready [COLUMNS];
  logic         ctx_req_update [COLUMNS];
  logic         ctx_req_left [COLUMNS];
  logic [5:0]   ctx_req_addr [COLUMNS];
  logic [7:0]   ctx_req_mask [COLUMNS];
  logic [255:0] ctx_req_data [COLUMNS];
  logic         ctx_req_sb_end [COLUMNS];
  logic         ctx_req_sbrow_end [COLUMNS];
  logic         ctx_rsp_valid [COLUMNS];
  logic         ctx_rsp_ready [COLUMNS];
  logic [255:0] ctx_rsp_data [COLUMNS];
  logic         rw_valid [COLUMNS];
  logic         rw_ready [COLUMNS];
  logic [3:0]   rw_row [COLUMNS];
  logic [10:0]  rw_x [COLUMNS];
  logic [3:0]   rw_count [COLUMNS];
  logic         rw_last [COLUMNS];
  logic [119:0] rw_data [COLUMNS];
  logic         cdef_req_valid [COLUMNS];
  logic         cdef_req_ready [COLUMNS];
  logic [1:0]   cdef_req_row [COLUMNS];
  logic [10:0]  cdef_req_x [COLUMNS];
  logic         cdef_rsp_valid [COLUMNS];
  logic         cdef_rsp_ready [COLUMNS];
  logic [119:0] cdef_rsp_data [COLUMNS];
  logic         lr_req_valid [COLUMNS];
  logic         lr_req_ready [COLUMNS];
  logic [3:0]   lr_req_row [COLUMNS];
  logic [10:0]  lr_req_x [COLUMNS];
  logic         lr_req_last [COLUMNS];
  logic         lr_rsp_valid [COLUMNS];
  logic         lr_rsp_ready [COLUMNS];
  logic [119:0] lr_rsp_data [COLUMNS];

  // RUN CONTROL
  string        test_name;
  int           seed;
  bit           verbose;
  bit           trace;
  real          core_period;
  real          apb_period;
  real          apb_phase;
  longint       cycle;
  int           errors;
  bit           checks_on;
  bit           finished;
  bit           test_mode_request;

  // TRAFFIC
  request_t     queue [COLUMNS][PORTS][$];
  expect_t      expected [COLUMNS][PORTS][$];
  bit           offering [COLUMNS][PORTS];
  longint       last_accept [COLUMNS][PORTS];
  longint       stall [COLUMNS][PORTS];
  int           rsp_ready_percent [COLUMNS][PORTS];
  longint       ready_low_count [COLUMNS][PORTS];
  bit           rsp_waiting [COLUMNS][PORTS];
  logic [255:0] rsp_held [COLUMNS][PORTS];

  // COUNTS
  longint       burst_first [COLUMNS][PORTS];
  longint       burst_last [COLUMNS][PORTS];
  longint       burst_count [COLUMNS][PORTS];
  longint       probe_cycle [PROBES];
  int           max_latency [PORTS];
  bit           latency_seen [PORTS];
  int           max_seam_latency;
  bit           seam_latency_seen;
  longint       offer_start [COLUMNS][PORTS];
  longint       response_cycle [PROBES];
  bit           reset_first_pending [COLUMNS][PORTS];
  int           reset_accept_min;
  int           reset_accept_max;
  bit           reset_accept_seen;
  int           reset_event_accept;
  longint       checked_responses;
  longint       checked_values;

  // CONTEXT MODEL
  logic [255:0] ctx_mem [COLUMNS][64];
  logic [7:0]   ctx_known [COLUMNS][64];
  logic [7:0]   ctx_dirty [COLUMNS][64];
  logic [255:0] left_mem [COLUMNS][2][4];
  int           left_read_copy [COLUMNS];
  bit           ctx_block_next [COLUMNS];

  // PIXEL MODEL
  logic [9:0]   pix_mem [COLUMNS][PIXEL_ROWS][ROW_SAMPLES];
  bit           pix_known [COLUMNS][PIXEL_ROWS][ROW_SAMPLES];
  bit           pix_dirty [COLUMNS][PIXEL_ROWS][ROW_SAMPLES];

  // SEAM MODEL
  logic [59:0]  seam_mem [SEAMS][SEAM_WORDS];
  bit           seam_known [SEAMS][SEAM_WORDS];
  bit           seam_dirty [SEAMS][SEAM_WORDS];
  logic [59:0]  seam_snap [SEAMS][SNAPSHOTS][SEAM_WORDS];
  bit           seam_snap_known [SEAMS][SNAPSHOTS][SEAM_WORDS];
  int           seam_snap_row [SEAMS][SNAPSHOTS];
  int           seam_writer_rows [SEAMS];
  int           seam_reader_rows [SEAMS];
  longint       seam_row_end_cycle [SEAMS];
  longint       seam_read_last_cycle [COLUMNS][2];

  // SEQUENCER, ERRORS AND CONFIGURATION MODEL
  int           rows_done [COLUMNS];
  logic [3:0]   seq_counted [COLUMNS];
  bit           seq_waiting [COLUMNS];
  longint       release_wait [COLUMNS];
  logic [5:0]   err_model [COLUMNS];
  logic [3:0]   cfg_enables;
  int           cfg_width [COLUMNS];
  logic [3:0]   reg_ctrl;
  int           reg_width [COLUMNS];
  bit           config_changing;
  logic [3:0]   frame_enable_wait;                    // columns that a frame transfer in traffic enables
  bit           pattern_check;
  logic [15:0]  allowed_patterns;

  // APB MASTER AND RESET DRIVERS
  // Test steps are class methods, and Verilator does not wake the design's logic on a class
  // method's write to a module variable, so every pin is driven from a module process and the
  // steps only post requests to it.
  bit           apb_command_valid;
  bit           apb_command_write;
  logic [11:0]  apb_command_address;
  logic [31:0]  apb_command_data;
  int           apb_state;
  longint       apb_done_count;
  longint       apb_cycle;
  longint       apb_setup_cycle;
  bit           apb_setup_clean;
  longint       apb_setup_falls;
  longint       apb_fall_count;
  longint       apb_rise_cycle;
  bit           apb_pin_low;
  int           apb_access_max;
  bit           apb_access_seen;
  int           apb_reset_access_max;
  bit           apb_reset_access_seen;
  logic [31:0]  apb_result_data;
  logic         apb_result_slverr;
  logic         apb_result_ready;
  bit           core_reset_go;
  int           core_reset_length;
  real          core_reset_phase;
  longint       core_reset_count;
  bit           apb_reset_go;
  int           apb_reset_length;
  real          apb_reset_phase;
  longint       apb_reset_count;

  // RESET STATE
  bit           core_pin_low;
  bit           ctrl_written;
  bit           power_up_ready_seen [COLUMNS];
  longint       core_reset_start;
  longint       core_reset_end;
  bit           core_reset_applied;

  // WORKLOAD WINDOW
  bit           workload_on;
  longint       window_start;
  longint       window_count [COLUMNS][3];

  // ORDER CASES REACHED
  int           order_relation [2][24];

  // CASES
  logic [639:0] case_records [CASE_RECORDS];

  // DUT
  pinnacle_ctx dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .col0_ctx_req_valid      (ctx_req_valid[0]),
    .col0_ctx_req_ready      (ctx_req_ready[0]),
    .col0_ctx_req_update     (ctx_req_update[0]),
    .col0_ctx_req_left       (ctx_req_left[0]),
    .col0_ctx_req_addr       (ctx_req_addr[0]),
    .col0_ctx_req_mask       (ctx_req_mask[0]),
    .col0_ctx_req_data       (ctx_req_data[0]),
    .col0_ctx_req_sb_end     (ctx_req_sb_end[0]),
    .col0_ctx_req_sbrow_end  (ctx_req_sbrow_end[0]),
    .col0_ctx_rsp_valid      (ctx_rsp_valid[0]),
    .col0_ctx_rsp_ready      (ctx_rsp_ready[0]),
    .col0_ctx_rsp_data       (ctx_rsp_data[0]),
    .col0_rw_valid           (rw_valid[0]),
    .col0_rw_ready           (rw_ready[0]),
    .col0_rw_row             (rw_row[0]),
    .col0_rw_x               (rw_x[0]),
    .col0_rw_count           (rw_count[0]),
    .col0_rw_last            (rw_last[0]),
    .col0_rw_data            (rw_data[0]),
    .col0_cdef_req_valid     (cdef_req_valid[0]),
    .col0_cdef_req_ready     (cdef_req_ready[0]),
    .col0_cdef_req_row       (cdef_req_row[0]),
    .col0_cdef_req_x         (cdef_req_x[0]),
    .col0_cdef_rsp_valid     (cdef_rsp_valid[0]),
    .col0_cdef_rsp_ready     (cdef_rsp_ready[0]),
    .col0_cdef_rsp_data      (cdef_rsp_data[0]),
    .col0_lr_req_valid       (lr_req_valid[0]),
    .col0_lr_req_ready       (lr_req_ready[0]),
    .col0_lr_req_row         (lr_req_row[0]),
    .col0_lr_req_x           (lr_req_x[0]),
    .col0_lr_req_last        (lr_req_last[0]),
    .col0_lr_rsp_valid       (lr_rsp_valid[0]),
    .col0_lr_rsp_ready       (lr_rsp_ready[0]),
    .col0_lr_rsp_data        (lr_rsp_data[0]),
    .col1_ctx_req_valid      (ctx_req_valid[1]),
    .col1_ctx_req_ready      (ctx_req_ready[1]),
    .col1_ctx_req_update     (ctx_req_update[1]),
    .col1_ctx_req_left       (ctx_req_left[1]),
    .col1_ctx_req_addr       (ctx_req_addr[1]),
    .col1_ctx_req_mask       (ctx_req_mask[1]),
    .col1_ctx_req_data       (ctx_req_data[1]),
    .col1_ctx_req_sb_end     (ctx_req_sb_end[1]),
    .col1_ctx_req_sbrow_end  (ctx_req_sbrow_end[1]),
    .col1_ctx_rsp_valid      (ctx_rsp_valid[1]),
    .col1_ctx_rsp_ready      (ctx_rsp_ready[1]),
    .col1_ctx_rsp_data       (ctx_rsp_data[1]),
    .col1_rw_valid           (rw_valid[1]),
    .col1_rw_ready           (rw_ready[1]),
    .col1_rw_row             (rw_row[1]),
    .col1_rw_x               (rw_x[1]),
    .col1_rw_count           (rw_count[1]),
    .col1_rw_last            (rw_last[1]),
    .col1_rw_data            (rw_data[1]),
    .col1_cdef_req_valid     (cdef_req_valid[1]),
    .col1_cdef_req_ready     (cdef_req_ready[1]),
    .col1_cdef_req_row       (cdef_req_row[1]),
    .col1_cdef_req_x         (cdef_req_x[1]),
    .col1_cdef_rsp_valid     (cdef_rsp_valid[1]),
    .col1_cdef_rsp_ready     (cdef_rsp_ready[1]),
    .col1_cdef_rsp_data      (cdef_rsp_data[1]),
    .col1_lr_req_valid       (lr_req_valid[1]),
    .col1_lr_req_ready       (lr_req_ready[1]),
    .col1_lr_req_row         (lr_req_row[1]),
    .col1_lr_req_x           (lr_req_x[1]),
    .col1_lr_req_last        (lr_req_last[1]),
    .col1_lr_rsp_valid       (lr_rsp_valid[1]),
    .col1_lr_rsp_ready       (lr_rsp_ready[1]),
    .col1_lr_rsp_data        (lr_rsp_data[1]),
    .col2_ctx_req_valid      (ctx_req_valid[2]),
    .col2_ctx_req_ready      (ctx_req_ready[2]),
    .col2_ctx_req_update     (ctx_req_update[2]),
    .col2_ctx_req_left       (ctx_req_left[2]),
    .col2_ctx_req_addr       (ctx_req_addr[2]),
    .col2_ctx_req_mask       (ctx_req_mask[2]),
    .col2_ctx_req_data       (ctx_req_data[2]),
    .col2_ctx_req_sb_end     (ctx_req_sb_end[2]),
    .col2_ctx_req_sbrow_end  (ctx_req_sbrow_end[2]),
    .col2_ctx_rsp_valid      (ctx_rsp_valid[2]),
    .col2_ctx_rsp_ready      (ctx_rsp_ready[2]),
    .col2_ctx_rsp_data       (ctx_rsp_data[2]),
    .col2_rw_valid           (rw_valid[2]),
    .col2_rw_ready           (rw_ready[2]),
    .col2_rw_row             (rw_row[2]),
    .col2_rw_x               (rw_x[2]),
    .col2_rw_count           (rw_count[2]),
    .col2_rw_last            (rw_last[2]),
    .col2_rw_data            (rw_data[2]),
    .col2_cdef_req_valid     (cdef_req_valid[2]),
    .col2_cdef_req_ready     (cdef_req_ready[2]),
    .col2_cdef_req_row       (cdef_req_row[2]),
    .col2_cdef_req_x         (cdef_req_x[2]),
    .col2_cdef_rsp_valid     (cdef_rsp_valid[2]),
    .col2_cdef_rsp_ready     (cdef_rsp_ready[2]),
    .col2_cdef_rsp_data      (cdef_rsp_data[2]),
    .col2_lr_req_valid       (lr_req_valid[2]),
    .col2_lr_req_ready       (lr_req_ready[2]),
    .col2_lr_req_row         (lr_req_row[2]),
    .col2_lr_req_x           (lr_req_x[2]),
    .col2_lr_req_last        (lr_req_last[2]),
    .col2_lr_rsp_valid       (lr_rsp_valid[2]),
    .col2_lr_rsp_ready       (lr_rsp_ready[2]),
    .col2_lr_rsp_data        (lr_rsp_data[2]),
    .col3_ctx_req_valid      (ctx_req_valid[3]),
    .col3_ctx_req_ready      (ctx_req_ready[3]),
    .col3_ctx_req_update     (ctx_req_update[3]),
    .col3_ctx_req_left       (ctx_req_left[3]),
    .col3_ctx_req_addr       (ctx_req_addr[3]),
    .col3_ctx_req_mask       (ctx_req_mask[3]),
    .col3_ctx_req_data       (ctx_req_data[3]),
    .col3_ctx_req_sb_end     (ctx_req_sb_end[3]),
    .col3_ctx_req_sbrow_end  (ctx_req_sbrow_end[3]),
    .col3_ctx_rsp_valid      (ctx_rsp_valid[3]),
    .col3_ctx_rsp_ready      (ctx_rsp_ready[3]),
    .col3_ctx_rsp_data       (ctx_rsp_data[3]),
    .col3_rw_valid           (rw_valid[3]),
    .col3_rw_ready           (rw_ready[3]),
    .col3_rw_row             (rw_row[3]),
    .col3_rw_x               (rw_x[3]),
    .col3_rw_count           (rw_count[3]),
    .col3_rw_last            (rw_last[3]),
    .col3_rw_data            (rw_data[3]),
    .col3_cdef_req_valid     (cdef_req_valid[3]),
    .col3_cdef_req_ready     (cdef_req_ready[3]),
    .col3_cdef_req_row       (cdef_req_row[3]),
    .col3_cdef_req_x         (cdef_req_x[3]),
    .col3_cdef_rsp_valid     (cdef_rsp_valid[3]),
    .col3_cdef_rsp_ready     (cdef_rsp_ready[3]),
    .col3_cdef_rsp_data      (cdef_rsp_data[3]),
    .col3_lr_req_valid       (lr_req_valid[3]),
    .col3_lr_req_ready       (lr_req_ready[3]),
    .col3_lr_req_row         (lr_req_row[3]),
    .col3_lr_req_x           (lr_req_x[3]),
    .col3_lr_req_last        (lr_req_last[3]),
    .col3_lr_rsp_valid       (lr_rsp_valid[3]),
    .col3_lr_rsp_ready       (lr_rsp_ready[3]),
    .col3_lr_rsp_data        (lr_rsp_data[3])
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  always @(negedge core_clk) begin
    test_mode <= test_mode_request;
  end

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic string port_name(int port);
    case (port)
      CTX: return "ctx";
      RW: return "rw";
      CDEF: return "cdef";
      default: return "lr";
    endcase
  endfunction

  // WIDTH LIMIT AND SEAM ROUTING
  function automatic bit is_chroma(int code);
    return code == 2 || code == 3 || code >= 8;
  endfunction

  function automatic int limit_of(int column, int code);
    int width;
    width = cfg_width[column];
    if (is_chroma(code)) begin
      width = width + (width & 1);
    end
    return (width > ROW_SAMPLES) ? ROW_SAMPLES : width;
  endfunction

  function automatic int seam_written_by(int column, int code);
    if (code == 13 && column < COLUMNS - 1 && cfg_enables[column + 1]) return 2 * column;
    if (code == 12 && column > 0 && cfg_enables[column - 1]) return 2 * (column - 1) + 1;
    return -1;
  endfunction

  function automatic int seam_read_by(int column, int code);
    if (code == 8 && column > 0 && cfg_enables[column - 1]) return 2 * (column - 1);
    if (code == 9 && column < COLUMNS - 1 && cfg_enables[column + 1]) return 2 * column + 1;
    return -1;
  endfunction

  function automatic int seam_writer(int id);
    return (id % 2 == 0) ? id / 2 : id / 2 + 1;
  endfunction

  // MODEL RESETS
  function automatic void clear_left(int column);
    for (int copy = 0; copy < 2; copy++) begin
      for (int word = 0; word < 4; word++) begin
        left_mem[column][copy][word] = '0;
      end
    end
    left_read_copy[column] = 0;
  endfunction

  function automatic void clear_seam_rows();
    for (int id = 0; id < SEAMS; id++) begin
      seam_writer_rows[id] = 0;
      seam_reader_rows[id] = 0;
      for (int slot = 0; slot < SNAPSHOTS; slot++) begin
        seam_snap_row[id][slot] = -1;
      end
    end
  endfunction

  function automatic void model_frame_start();
    clear_seam_rows();
    for (int column = 0; column < COLUMNS; column++) begin
      clear_left(column);
      rows_done[column] = 0;
      seq_counted[column] = cfg_enables;
      seq_waiting[column] = 0;
      err_model[column] = '0;
    end
  endfunction

  // Everything written since the last quiet point may have been in a gather entry, a write-back
  // register or a held seam write when the core reset came, so it is no longer known.
  function automatic void model_core_reset();
    for (int column = 0; column < COLUMNS; column++) begin
      for (int port = 0; port < PORTS; port++) begin
        expected[column][port].delete();
        rsp_waiting[column][port] = 0;
      end
      for (int word = 0; word < 64; word++) begin
        ctx_known[column][word] = ctx_known[column][word] & ~ctx_dirty[column][word];
      end
      for (int row = 0; row < PIXEL_ROWS; row++) begin
        for (int x = 0; x < ROW_SAMPLES; x++) begin
          if (pix_dirty[column][row][x]) begin
            pix_known[column][row][x] = 0;
          end
        end
      end
    end
    for (int id = 0; id < SEAMS; id++) begin
      for (int word = 0; word < SEAM_WORDS; word++) begin
        if (seam_dirty[id][word]) begin
          seam_known[id][word] = 0;
        end
      end
    end
    model_frame_start();
  endfunction

  function automatic void mark_quiet();
    for (int column = 0; column < COLUMNS; column++) begin
      for (int word = 0; word < 64; word++) begin
        ctx_dirty[column][word] = '0;
      end
      for (int row = 0; row < PIXEL_ROWS; row++) begin
        for (int x = 0; x < ROW_SAMPLES; x++) begin
          pix_dirty[column][row][x] = 0;
        end
      end
    end
    for (int id = 0; id < SEAMS; id++) begin
      for (int word = 0; word < SEAM_WORDS; word++) begin
        seam_dirty[id][word] = 0;
      end
    end
  endfunction

  // ACCEPTANCE
  function automatic expect_t new_expect(int column, int port, request_t request);
    expect_t entry;
    entry = '0;
    entry.accept_cycle = cycle;
    entry.ready_low_mark = ready_low_count[column][port];
    entry.uncontended = expected[column][port].size() == 0;
    entry.tag = request.tag;
    entry.probe = request.probe;
    entry.row = request.row;
    entry.x = request.x;
    entry.left = request.left;
    return entry;
  endfunction

  function automatic void note_accept(int column, int port, request_t request);
    last_accept[column][port] = cycle;
    if (burst_count[column][port] == 0) begin
      burst_first[column][port] = cycle;
    end
    burst_last[column][port] = cycle;
    burst_count[column][port]++;
    if (request.probe != 0) begin
      probe_cycle[request.probe] = cycle;
    end
    check_reset_accept(column, port);
    if (verbose) begin
      $display("accept cycle %0d col %0d %s row %0d x %0d addr %0d upd %0d left %0d last %0d",
               cycle, column, port_name(port), request.row, request.x, request.addr, request.update,
               request.left, request.last);
    end
  endfunction

  // The first transfer of a port after a core reset alone, offered since the reset pin rose, is
  // accepted once the configuration sent again has enabled the column. The resend crosses to
  // apb_pclk and back, so the count is a range.
  function automatic void check_reset_accept(int column, int port);
    int delay;
    if (!reset_first_pending[column][port]) return;
    reset_first_pending[column][port] = 0;
    if (offer_start[column][port] > core_reset_end || config_changing || test_mode) return;
    delay = int'(cycle - core_reset_end);
    if (delay < CORE_RESET_FIRST_ACCEPT_MIN || delay > CORE_RESET_FIRST_ACCEPT_MAX) begin
      fail($sformatf("column %0d %s first accepts in cycle %0d after the core reset, expected %0d to %0d",
                     column, port_name(port), delay, CORE_RESET_FIRST_ACCEPT_MIN, CORE_RESET_FIRST_ACCEPT_MAX));
    end
    if (reset_event_accept < 0) begin
      reset_event_accept = delay;
    end else if (delay != reset_event_accept) begin
      fail($sformatf("column %0d %s first accepts in cycle %0d after the core reset, another port in cycle %0d",
                     column, port_name(port), delay, reset_event_accept));
    end
    if (!reset_accept_seen || delay < reset_accept_min) reset_accept_min = delay;
    if (!reset_accept_seen || delay > reset_accept_max) reset_accept_max = delay;
    reset_accept_seen = 1;
  endfunction

  function automatic void accept_ctx(int column);
    request_t request;
    expect_t entry;
    int word;
    int copy;
    request = queue[column][CTX].pop_front();
    note_accept(column, CTX, request);

    // superblock-row order against each neighbour that counts for this row
    for (int other = column - 1; other <= column + 1; other += 2) begin
      if (other >= 0 && other < COLUMNS && cfg_enables[other] && seq_counted[column][other]
          && rows_done[other] < rows_done[column]) begin
        fail($sformatf("column %0d accepted a request of superblock row %0d before column %0d finished row %0d",
                       column, rows_done[column], other, rows_done[column] - 1));
      end
    end
    seq_waiting[column] = 0;
    release_wait[column] = 0;

    entry = new_expect(column, CTX, request);
    if (request.left) begin
      word = request.addr[1:0];
      if (request.addr[5:2] != 0) begin
        err_model[column][3] = 1'b1;
      end
      if (request.update) begin
        copy = 1 - left_read_copy[column];
        for (int field = 0; field < 8; field++) begin
          if (request.mask[field]) begin
            left_mem[column][copy][word][32 * field +: 32] = request.data[32 * field +: 32];
          end
        end
      end else begin
        entry.data = left_mem[column][left_read_copy[column]][word];
        entry.known = 12'h0FF;
        expected[column][CTX].push_back(entry);
      end
    end else begin
      word = request.addr;
      if (request.update) begin
        for (int field = 0; field < 8; field++) begin
          if (request.mask[field]) begin
            ctx_mem[column][word][32 * field +: 32] = request.data[32 * field +: 32];
          end
        end
        ctx_known[column][word] = ctx_known[column][word] | request.mask;
        ctx_dirty[column][word] = ctx_dirty[column][word] | request.mask;
      end else begin
        entry.data = ctx_mem[column][word];
        entry.known = {4'b0, ctx_known[column][word]};
        expected[column][CTX].push_back(entry);
      end
    end

    if (request.sbrow_end) begin
      clear_left(column);
      rows_done[column]++;
      seq_counted[column] = cfg_enables;
      seq_waiting[column] = 1;
      ctx_block_next[column] = 1;
    end else if (request.sb_end) begin
      left_read_copy[column] = 1 - left_read_copy[column];
    end
    if (request.update) begin
      ctx_block_next[column] = 1;
      if (in_window()) window_count[column][0]++;
    end
  endfunction

  function automatic void seam_write(int id, int word, logic [59:0] data, bit last);
    int slot;
    seam_mem[id][word] = data;
    seam_known[id][word] = 1;
    seam_dirty[id][word] = 1;
    if (last) begin
      if (seam_writer_rows[id] - seam_reader_rows[id] >= SNAPSHOTS - 1) begin
        fail($sformatf("bench: seam %0d writer more than %0d rows ahead", id, SNAPSHOTS - 1));
      end
      slot = seam_writer_rows[id] % SNAPSHOTS;
      for (int index = 0; index < SEAM_WORDS; index++) begin
        seam_snap[id][slot][index] = seam_mem[id][index];
        seam_snap_known[id][slot][index] = seam_known[id][index];
      end
      seam_snap_row[id][slot] = seam_writer_rows[id];
      seam_writer_rows[id]++;
      seam_row_end_cycle[id] = cycle;
    end
  endfunction

  function automatic void accept_rw(int column);
    request_t request;
    int code;
    int id;
    int limit;
    int position;
    bit dropped;
    request = queue[column][RW].pop_front();
    note_accept(column, RW, request);
    code = request.row;
    if (code == 12 || code == 13) begin
      id = seam_written_by(column, code);
      if (id < 0) begin
        err_model[column][(code == 12) ? 4 : 5] = 1'b1;
      end else begin
        seam_write(id, request.x[6:0], request.data[59:0], request.last);
      end
    end else if (code >= 14 || request.count > 12) begin
      err_model[column][1] = 1'b1;
    end else begin
      limit = limit_of(column, code);
      dropped = 0;
      for (int index = 0; index < request.count; index++) begin
        position = request.x + index;
        if (position < limit) begin
          pix_mem[column][code][position] = request.data[10 * index +: 10];
          pix_known[column][code][position] = 1;
          pix_dirty[column][code][position] = 1;
        end else begin
          dropped = 1;
        end
      end
      if (dropped) begin
        err_model[column][0] = 1'b1;
      end
      if (code <= 3) begin
        if (in_window()) window_count[column][1]++;
      end else begin
        if (in_window()) window_count[column][2]++;
      end
    end
  endfunction

  function automatic void row_expect(int column, int code, int x, inout expect_t entry);
    int limit;
    int position;
    limit = limit_of(column, code);
    for (int index = 0; index < 12; index++) begin
      position = x + index;
      if (position >= limit) begin
        entry.data[10 * index +: 10] = '0;
        entry.known[index] = 1'b1;
      end else begin
        entry.data[10 * index +: 10] = pix_mem[column][code][position];
        entry.known[index] = pix_known[column][code][position];
      end
    end
  endfunction

  // A row read waits inside the partition until the beats accepted before it have entered the
  // gather buffer, so its latency is measured only with no beat taken shortly before it.
  function automatic bit beats_settled(int column);
    return cycle - last_accept[column][RW] >= 16;
  endfunction

  function automatic void accept_cdef(int column);
    request_t request;
    expect_t entry;
    request = queue[column][CDEF].pop_front();
    note_accept(column, CDEF, request);
    entry = new_expect(column, CDEF, request);
    entry.uncontended = entry.uncontended && beats_settled(column);
    row_expect(column, request.row[1:0], request.x, entry);
    expected[column][CDEF].push_back(entry);
    if (in_window()) window_count[column][1]++;
  endfunction

  function automatic void accept_lr(int column);
    request_t request;
    expect_t entry;
    int code;
    int side;
    int id;
    int writer;
    request = queue[column][LR].pop_front();
    note_accept(column, LR, request);
    entry = new_expect(column, LR, request);
    code = request.row;
    entry.uncontended = entry.uncontended && beats_settled(column);
    if (code <= 7) begin
      row_expect(column, code + 4, request.x, entry);
      if (in_window()) window_count[column][2]++;
    end else if (code == 8 || code == 9) begin
      side = code - 8;
      id = seam_read_by(column, code);
      if (cycle - seam_read_last_cycle[column][side] < 16) begin
        entry.uncontended = 0;
      end
      if (id < 0) begin
        err_model[column][(code == 8) ? 4 : 5] = 1'b1;
        entry.known = 12'hFFF;
      end else begin
        writer = seam_writer(id);
        if (seam_writer_rows[id] <= seam_reader_rows[id] || cycle - seam_row_end_cycle[id] < 16
            || queue[writer][RW].size() != 0 || cycle - last_accept[writer][RW] < 16) begin
          entry.uncontended = 0;
        end
        entry.seam = 1;
        entry.seam_id = id;
        entry.seam_row = seam_reader_rows[id];
        entry.seam_word = request.x[6:0];
        if (request.last) begin
          seam_reader_rows[id]++;
        end
      end
      if (request.last) begin
        seam_read_last_cycle[column][side] = cycle;
      end
    end else begin
      err_model[column][2] = 1'b1;
      entry.known = 12'hFFF;
    end
    expected[column][LR].push_back(entry);
  endfunction

  // RESPONSES
  function automatic void compare_case(int column, int port, expect_t entry, logic [255:0] seen);
    logic [639:0] record;
    logic [255:0] data;
    logic [31:0] check;
    record = case_records[entry.tag - 1];
    data = record[607:352];
    check = record[639:608];
    if (port == CTX) begin
      for (int field = 0; field < 8; field++) begin
        if (check[field] && seen[32 * field +: 32] != data[32 * field +: 32]) begin
          fail($sformatf("case record %0d: column %0d ctx field %0d is %h, the model gives %h",
                         entry.tag - 1, column, field, seen[32 * field +: 32], data[32 * field +: 32]));
        end
      end
    end else begin
      for (int index = 0; index < 12; index++) begin
        if (check[index] && seen[10 * index +: 10] != data[10 * index +: 10]) begin
          fail($sformatf("case record %0d: column %0d %s sample %0d is %h, the model gives %h",
                         entry.tag - 1, column, port_name(port), index, seen[10 * index +: 10],
                         data[10 * index +: 10]));
        end
      end
      if (seen[255:120] != 0) begin
        fail($sformatf("case record %0d: bits above the samples are set", entry.tag - 1));
      end
    end
  endfunction

  function automatic void pop_response(int column, int port, logic [255:0] seen);
    expect_t entry;
    int slot;
    int id;
    int latency;
    bit wrong;
    if (expected[column][port].size() == 0) begin
      fail($sformatf("column %0d %s response with no read outstanding", column, port_name(port)));
      return;
    end
    entry = expected[column][port].pop_front();
    checked_responses++;

    if (entry.seam) begin
      id = entry.seam_id;
      if (seam_writer_rows[id] <= entry.seam_row) begin
        fail($sformatf("column %0d seam read of row %0d (word %0d, seam %0d) returned before its writer ended the row",
                       column, entry.seam_row, entry.seam_word, id));
        entry.known = '0;
      end else begin
        slot = entry.seam_row % SNAPSHOTS;
        if (seam_snap_row[id][slot] != entry.seam_row) begin
          fail($sformatf("bench: snapshot of seam %0d row %0d overwritten", id, entry.seam_row));
          entry.known = '0;
        end else begin
          entry.data = {196'b0, seam_snap[id][slot][entry.seam_word]};
          entry.known = seam_snap_known[id][slot][entry.seam_word] ? 12'hFFF : 12'hFC0;
        end
      end
    end

    wrong = 0;
    if (port == CTX) begin
      for (int field = 0; field < 8; field++) begin
        if (entry.known[field]) begin
          checked_values++;
          if (seen[32 * field +: 32] != entry.data[32 * field +: 32]) wrong = 1;
        end
      end
    end else begin
      for (int index = 0; index < 12; index++) begin
        if (entry.known[index]) begin
          checked_values++;
          if (seen[10 * index +: 10] != entry.data[10 * index +: 10]) wrong = 1;
        end
      end
    end
    if (wrong) begin
      fail($sformatf("column %0d %s read accepted in cycle %0d (row %0d x %0d left %0d%s) returned %h, expected %h under sample mask %h",
                     column, port_name(port), entry.accept_cycle, entry.row, entry.x, entry.left,
                     entry.seam ? $sformatf(" seam %0d row %0d word %0d", entry.seam_id, entry.seam_row, entry.seam_word) : "",
                     (port == CTX) ? seen : {136'b0, seen[119:0]},
                     (port == CTX) ? entry.data : {136'b0, entry.data[119:0]}, entry.known));
    end

    if (entry.tag != 0) begin
      compare_case(column, port, entry, seen);
    end

    if (entry.probe != 0) begin
      response_cycle[entry.probe] = cycle;
    end

    if (entry.uncontended && ready_low_count[column][port] == entry.ready_low_mark) begin
      latency = int'(cycle - entry.accept_cycle);
      if (latency != read_latency(port, entry.seam)) begin
        fail($sformatf("column %0d %s read accepted in cycle %0d with nothing older waiting has its data at the pins in cycle %0d, expected %0d",
                       column, entry.seam ? "lr seam" : port_name(port), entry.accept_cycle, latency,
                       read_latency(port, entry.seam)));
      end
      if (!latency_seen[port] || latency > max_latency[port]) begin
        max_latency[port] = latency;
      end
      latency_seen[port] = 1;
      if (entry.seam) begin
        if (!seam_latency_seen || latency > max_seam_latency) begin
          max_seam_latency = latency;
        end
        seam_latency_seen = 1;
      end
    end
  endfunction

  function automatic int read_latency(int port, bit seam);
    case (port)
      CTX: return CTX_LATENCY;
      CDEF: return CDEF_LATENCY;
      default: return seam ? LR_SEAM_LATENCY : LR_ROW_LATENCY;
    endcase
  endfunction

  // CYCLE CHECKS
  function automatic bit core_reset_holds();
    if (core_pin_low) return cycle >= core_reset_start + RESET_ENTRY_CYCLES;
    return core_reset_end >= 0 && cycle < core_reset_end + RESET_EXIT_CYCLES;
  endfunction

  function automatic bit core_reset_active();
    return core_pin_low || (core_reset_end >= 0 && cycle < core_reset_end + RESET_EXIT_CYCLES);
  endfunction

  function automatic bit seq_may_release(int column);
    for (int other = column - 1; other <= column + 1; other += 2) begin
      if (other >= 0 && other < COLUMNS && cfg_enables[other] && seq_counted[column][other]
          && rows_done[other] < rows_done[column]) return 0;
    end
    return 1;
  endfunction

  function automatic void check_column(int column);
    logic [3:0] ready;
    ready = {lr_req_ready[column], cdef_req_ready[column], rw_ready[column], ctx_req_ready[column]};
    if (core_reset_holds() && ready != 0) begin
      fail($sformatf("column %0d ready %b while the core reset holds", column, ready));
    end
    if (test_mode && core_pin_low && ready != 0) begin
      fail($sformatf("column %0d ready %b in test mode with the core reset pin low", column, ready));
    end
    if (!config_changing && !core_reset_active() && !cfg_enables[column] && ready != 0) begin
      fail($sformatf("column %0d is disabled but shows ready %b", column, ready));
    end
    if (ctx_block_next[column] && ctx_req_ready[column] && !core_reset_active()) begin
      fail($sformatf("column %0d ctx_req_ready high in the cycle after an update or a superblock-row end", column));
    end
    ctx_block_next[column] = 0;

    // the sequencer must release a waiting column once no counted neighbour is behind
    if (seq_waiting[column] && offering[column][CTX] && !ctx_req_ready[column] && seq_may_release(column)
        && !config_changing && !core_reset_active() && cfg_enables[column]
        && expected[column][CTX].size() < CTX_RESPONSES - 1) begin
      release_wait[column]++;
      if (release_wait[column] == RELEASE_LIMIT) begin
        fail($sformatf("column %0d still waits %0d cycles after its neighbours finished superblock row %0d",
                       column, RELEASE_LIMIT, rows_done[column] - 1));
      end
    end else begin
      release_wait[column] = 0;
    end
  endfunction

  function automatic void check_outstanding(int column);
    if (expected[column][CTX].size() > CTX_RESPONSES) begin
      fail($sformatf("column %0d has %0d context reads outstanding", column, expected[column][CTX].size()));
    end
    if (expected[column][CDEF].size() > READ_RESPONSES || expected[column][LR].size() > READ_RESPONSES) begin
      fail($sformatf("column %0d has more than %0d row reads outstanding", column, READ_RESPONSES));
    end
  endfunction

  function automatic void check_stalls(int column, logic [3:0] taken);
    for (int port = 0; port < PORTS; port++) begin
      if (offering[column][port] && !taken[port] && cfg_enables[column] && !config_changing
          && !core_reset_active() && !(port == CTX && seq_waiting[column] && !seq_may_release(column))) begin
        stall[column][port]++;
        if (stall[column][port] == STALL_LIMIT) begin
          fail($sformatf("column %0d %s request offered for %0d cycles and not accepted", column,
                         port_name(port), STALL_LIMIT));
        end
      end else begin
        stall[column][port] = 0;
      end
    end
  endfunction

  function automatic void check_hold(int column, int port, logic valid, logic ready, logic [255:0] data);
    if (rsp_waiting[column][port] && !core_reset_active()) begin
      if (!valid) begin
        fail($sformatf("column %0d %s response valid fell before it was taken", column, port_name(port)));
      end else if (data != rsp_held[column][port]) begin
        fail($sformatf("column %0d %s response data changed before it was taken", column, port_name(port)));
      end
    end
    rsp_waiting[column][port] = valid && !ready;
    rsp_held[column][port] = data;
    if (!ready) begin
      ready_low_count[column][port]++;
    end
  endfunction

  // Both resets fall at time 0, so from the sixth cycle no port may be ready until software has
  // written CTRL. A configuration captured from the sender's power-up state would show here.
  function automatic void check_power_up();
    logic [3:0] ready;
    for (int column = 0; column < COLUMNS; column++) begin
      ready = {lr_req_ready[column], cdef_req_ready[column], rw_ready[column], ctx_req_ready[column]};
      if (ready != 0 && !power_up_ready_seen[column]) begin
        power_up_ready_seen[column] = 1;
        fail($sformatf("column %0d ready %b in cycle %0d after power-up, before any write to CTRL", column, ready,
                       cycle));
      end
    end
  endfunction

  // SAMPLE AT THE RISING EDGE
  always @(posedge core_clk) begin
    logic [3:0] taken;
    if (core_pin_low && !core_reset_applied && cycle >= core_reset_start + RESET_RESPONSE_CYCLES) begin
      model_core_reset();
      core_reset_applied = 1;
    end
    if (!ctrl_written && cycle >= RESET_ENTRY_CYCLES) begin
      check_power_up();
    end
    if (checks_on) begin
      if (frame_enable_wait != 0) frame_arrival();
      for (int column = 0; column < COLUMNS; column++) begin
        check_column(column);
        taken[CTX] = ctx_req_valid[column] && ctx_req_ready[column];
        taken[RW] = rw_valid[column] && rw_ready[column];
        taken[CDEF] = cdef_req_valid[column] && cdef_req_ready[column];
        taken[LR] = lr_req_valid[column] && lr_req_ready[column];
        for (int port = 0; port < PORTS; port++) begin
          if (taken[port]) begin
            offering[column][port] = 0;
          end
        end

        // reads see every write accepted in an earlier cycle and none of their own cycle
        if (taken[CDEF]) accept_cdef(column);
        if (taken[LR]) accept_lr(column);
        if (taken[CTX]) accept_ctx(column);
        if (taken[RW]) accept_rw(column);
        check_stalls(column, taken);

        if (ctx_rsp_valid[column] && ctx_rsp_ready[column]) pop_response(column, CTX, ctx_rsp_data[column]);
        if (cdef_rsp_valid[column] && cdef_rsp_ready[column]) pop_response(column, CDEF, {136'b0, cdef_rsp_data[column]});
        if (lr_rsp_valid[column] && lr_rsp_ready[column]) pop_response(column, LR, {136'b0, lr_rsp_data[column]});
        check_hold(column, CTX, ctx_rsp_valid[column], ctx_rsp_ready[column], ctx_rsp_data[column]);
        check_hold(column, CDEF, cdef_rsp_valid[column], cdef_rsp_ready[column], {136'b0, cdef_rsp_data[column]});
        check_hold(column, LR, lr_rsp_valid[column], lr_rsp_ready[column], {136'b0, lr_rsp_data[column]});
        check_outstanding(column);
      end
      if (pattern_check) begin
        check_pattern();
      end
    end
    cycle = cycle + 1;
  end

  // A frame start given in traffic is modelled from the first cycle in which a column that its
  // transfer enables is ready. The enable passes the partition's enable register, so that cycle
  // follows the pulse at the left-context store by one.
  function automatic void frame_arrival();
    for (int column = 0; column < COLUMNS; column++) begin
      if (frame_enable_wait[column] && ctx_req_ready[column]) begin
        cfg_enables = reg_ctrl;
        model_frame_start();
        frame_enable_wait = '0;
        return;
      end
    end
  endfunction

  function automatic void check_pattern();
    logic [3:0] seen;
    bit covered;
    for (int column = 0; column < COLUMNS; column++) begin
      seen[column] = ctx_req_ready[column];
    end
    covered = 0;
    for (int pattern = 0; pattern < 16; pattern++) begin
      if (allowed_patterns[pattern] && (seen & ~4'(pattern)) == 0) covered = 1;
    end
    if (!covered) begin
      fail($sformatf("context readies show the enables %b, which no configuration written gives", seen));
    end
  endfunction

  function automatic bit in_window();
    return cycle >= window_start && cycle < window_start + WINDOW;
  endfunction

  // APB MASTER
  always @(negedge apb_pclk) begin
    case (apb_state)
      0: begin
        if (apb_command_valid) begin
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_command_write;
          apb_paddr <= apb_command_address;
          apb_pwdata <= apb_command_data;
          apb_command_valid = 0;
          apb_state = 1;
        end else begin
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_pwrite <= 1'b0;
          apb_paddr <= 12'($urandom);
          apb_pwdata <= $urandom;
        end
      end
      1: begin
        apb_penable <= 1'b1;
        apb_state = 2;
      end
      default: ;
    endcase
  end

  // An access phase lasts until apb_pready; more than APB_WAIT_LIMIT wait states is a failure.
  always @(posedge apb_pclk) begin
    if (apb_state == 1) begin
      apb_setup_cycle = apb_cycle;
      apb_setup_clean = !apb_pin_low && !test_mode && apb_cycle > apb_rise_cycle + 2;
      apb_setup_falls = apb_fall_count;
    end
    if (apb_state == 2) begin
      if (apb_pready === 1'b1 || apb_wait_count >= APB_WAIT_LIMIT) begin
        apb_result_data = apb_prdata;
        apb_result_slverr = apb_pslverr;
        apb_result_ready = apb_pready;
        check_apb_count();
        apb_state = 0;
        apb_wait_count = 0;
        apb_done_count++;
      end else begin
        apb_wait_count++;
      end
    end
    apb_cycle++;
  end

  // An access clear of the APB reset completes in its first access cycle. One that is still open
  // when the reset pin rises, or whose setup phase comes within two cycles after that, completes
  // in the third cycle after the cycle of the release.
  function automatic void check_apb_count();
    int count;
    if (apb_pready !== 1'b1 || apb_fall_count != apb_setup_falls || apb_pin_low || test_mode) return;
    if (apb_setup_clean) begin
      count = int'(apb_cycle - apb_setup_cycle);
      if (count != APB_ACCESS_CYCLES) begin
        fail($sformatf("APB access at %h completes %0d apb_pclk cycles after its setup phase, expected %0d",
                       apb_paddr, count, APB_ACCESS_CYCLES));
      end
      if (!apb_access_seen || count > apb_access_max) apb_access_max = count;
      apb_access_seen = 1;
    end else if (apb_rise_cycle >= 0 && apb_setup_cycle <= apb_rise_cycle + 2) begin
      count = int'(apb_cycle - apb_rise_cycle);
      if (count != APB_RESET_FIRST_ACCESS) begin
        fail($sformatf("first APB access after the APB reset completes in apb_pclk cycle %0d after the release, expected %0d",
                       count, APB_RESET_FIRST_ACCESS));
      end
      if (!apb_reset_access_seen || count > apb_reset_access_max) apb_reset_access_max = count;
      apb_reset_access_seen = 1;
    end
  endfunction

  // RESET DRIVERS
  always @(posedge core_clk) begin
    if (core_reset_go) begin
      core_reset_go = 0;
      #(core_period * core_reset_phase);
      core_reset_applied = 0;
      core_reset_end = -1;
      core_reset_start = cycle;
      core_pin_low = 1;
      core_rst_n = 1'b0;
      #(core_period * core_reset_length);
      core_rst_n = 1'b1;
      core_pin_low = 0;
      core_reset_end = cycle;
      core_reset_count++;
      reset_event_accept = -1;
      for (int column = 0; column < COLUMNS; column++) begin
        for (int port = 0; port < PORTS; port++) begin
          reset_first_pending[column][port] = cfg_enables[column] && !test_mode && !config_changing;
        end
      end
      if (trace) $display("core reset from cycle %0d to %0d", core_reset_start, core_reset_end);
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_reset_go) begin
      apb_reset_go = 0;
      #(apb_period * apb_reset_phase);
      config_changing = 1;
      apb_presetn = 1'b0;
      apb_pin_low = 1;
      apb_fall_count++;
      reg_ctrl = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        reg_width[column] = 'h600;
      end
      #(apb_period * apb_reset_length);
      apb_presetn = 1'b1;
      apb_pin_low = 0;
      apb_rise_cycle = test_mode ? -1000 : apb_cycle;
      apb_reset_count++;
      if (trace) $display("APB reset ends in core cycle %0d", cycle);
    end
  end

  // DRIVE AT THE FALLING EDGE
  function automatic bit due_now(int column, int port);
    request_t head;
    longint after;
    if (queue[column][port].size() == 0) return 0;
    if (offering[column][port]) return 1;
    head = queue[column][port][0];
    after = last_accept[column][port] + 1 + longint'(head.gap);
    if (head.wait_probe != 0) begin
      if (probe_cycle[head.wait_probe] < 0) return 0;
      if (cycle < probe_cycle[head.wait_probe] + longint'(head.wait_delta)) return 0;
    end
    return cycle >= longint'(head.due) && cycle >= after;
  endfunction

  function automatic logic [255:0] junk256();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(negedge core_clk) begin
    request_t head;
    logic [255:0] junk;
    for (int column = 0; column < COLUMNS; column++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (!offering[column][port]) begin
          offer_start[column][port] = cycle;
        end
        offering[column][port] = due_now(column, port);
      end
      junk = junk256();

      head = offering[column][CTX] ? queue[column][CTX][0] : '0;
      ctx_req_valid[column] <= offering[column][CTX];
      ctx_req_update[column] <= offering[column][CTX] ? head.update : junk[0];
      ctx_req_left[column] <= offering[column][CTX] ? head.left : junk[1];
      ctx_req_addr[column] <= offering[column][CTX] ? head.addr : junk[7:2];
      ctx_req_mask[column] <= offering[column][CTX] ? head.mask : junk[15:8];
      ctx_req_data[column] <= offering[column][CTX] ? head.data : junk;
      ctx_req_sb_end[column] <= offering[column][CTX] ? head.sb_end : junk[16];
      ctx_req_sbrow_end[column] <= offering[column][CTX] ? head.sbrow_end : junk[17];

      head = offering[column][RW] ? queue[column][RW][0] : '0;
      rw_valid[column] <= offering[column][RW];
      rw_row[column] <= offering[column][RW] ? head.row : junk[21:18];
      rw_x[column] <= offering[column][RW] ? head.x : junk[32:22];
      rw_count[column] <= offering[column][RW] ? head.count : junk[36:33];
      rw_last[column] <= offering[column][RW] ? head.last : junk[37];
      rw_data[column] <= offering[column][RW] ? head.data[119:0] : junk[255:136];

      head = offering[column][CDEF] ? queue[column][CDEF][0] : '0;
      cdef_req_valid[column] <= offering[column][CDEF];
      cdef_req_row[column] <= offering[column][CDEF] ? head.row[1:0] : junk[39:38];
      cdef_req_x[column] <= offering[column][CDEF] ? head.x : junk[50:40];

      head = offering[column][LR] ? queue[column][LR][0] : '0;
      lr_req_valid[column] <= offering[column][LR];
      lr_req_row[column] <= offering[column][LR] ? head.row : junk[54:51];
      lr_req_x[column] <= offering[column][LR] ? head.x : junk[65:55];
      lr_req_last[column] <= offering[column][LR] ? head.last : junk[66];

      ctx_rsp_ready[column] <= ($urandom % 100) < rsp_ready_percent[column][CTX];
      cdef_rsp_ready[column] <= ($urandom % 100) < rsp_ready_percent[column][CDEF];
      lr_rsp_ready[column] <= ($urandom % 100) < rsp_ready_percent[column][LR];
    end
  end

  // TEST STEPS
  // Class methods are compiled as calls, not inlined at every use as module tasks are.
  class bench;

    // RANDOM VALUES
    static function int random_range(int low, int high);
      return low + int'($urandom % (high - low + 1));
    endfunction

    static function logic [119:0] random_samples();
      logic [119:0] value;
      for (int index = 0; index < 12; index++) begin
        value[10 * index +: 10] = 10'($urandom);
      end
      return value;
    endfunction

    static function logic [255:0] random_fields();
      return junk256();
    endfunction

    static function logic [119:0] same_samples(logic [9:0] sample);
      return {12{sample}};
    endfunction

    // REQUESTS
    static function request_t new_request(int gap, longint due, int probe, int tag);
      request_t request;
      request = '0;
      request.gap = 16'(gap);
      request.due = 64'(due);
      request.probe = 8'(probe);
      request.tag = 32'(tag);
      return request;
    endfunction

    static function void push_ctx(int column, bit update, bit left, int addr, logic [7:0] mask,
                                     logic [255:0] data, bit sb_end = 0, bit sbrow_end = 0, int gap = 0,
                                     longint due = 0, int probe = 0, int tag = 0);
      request_t request;
      request = new_request(gap, due, probe, tag);
      request.update = update;
      request.left = left;
      request.addr = 6'(addr);
      request.mask = mask;
      request.data = data;
      request.sb_end = sb_end;
      request.sbrow_end = sbrow_end;
      queue[column][CTX].push_back(request);
    endfunction

    static function void push_rw(int column, int row, int x, int count, bit last, logic [119:0] data,
                                    int gap = 0, longint due = 0, int probe = 0, int tag = 0);
      request_t request;
      request = new_request(gap, due, probe, tag);
      request.row = 4'(row);
      request.x = 11'(x);
      request.count = 4'(count);
      request.last = last;
      request.data = {136'b0, data};
      queue[column][RW].push_back(request);
    endfunction

    static function void push_cdef(int column, int row, int x, int gap = 0, longint due = 0, int probe = 0,
                                      int tag = 0);
      request_t request;
      request = new_request(gap, due, probe, tag);
      request.row = 4'(row);
      request.x = 11'(x);
      queue[column][CDEF].push_back(request);
    endfunction

    static function void push_lr(int column, int row, int x, bit last = 0, int gap = 0, longint due = 0,
                                    int probe = 0, int tag = 0);
      request_t request;
      request = new_request(gap, due, probe, tag);
      request.row = 4'(row);
      request.x = 11'(x);
      request.last = last;
      queue[column][LR].push_back(request);
    endfunction

    // A pixel read of a logical row code: CDEF for 0 to 3, restoration for 4 to 11
    static function void push_row_read(int column, int code, int x, int gap = 0, longint due = 0, int probe = 0);
      if (code <= 3) push_cdef(column, code, x, gap, due, probe);
      else push_lr(column, code - 4, x, 0, gap, due, probe);
    endfunction

    static function void push_seam_write(int column, int code, int word, logic [59:0] data, bit last, int gap = 0);
      logic [119:0] beat;
      beat = {60'($urandom) << 28 ^ 60'($urandom), data};
      push_rw(column, code, {4'($urandom), 7'(word)}, random_range(0, 15), last, beat, gap);
    endfunction

    static function void push_seam_read(int column, int code, int word, bit last, int gap = 0);
      push_lr(column, code, {4'($urandom), 7'(word)}, last, gap);
    endfunction

    static function logic [59:0] random_seam_word();
      return {28'($urandom), 32'($urandom)};
    endfunction

    // IDLE AND WAITS
    static function bit column_idle(int column);
      for (int port = 0; port < PORTS; port++) begin
        if (expected[column][port].size() != 0) return 0;
        if (cfg_enables[column] && queue[column][port].size() != 0) return 0;
      end
      return 1;
    endfunction

    static function bit all_idle();
      for (int column = 0; column < COLUMNS; column++) begin
        if (!column_idle(column)) return 0;
      end
      return 1;
    endfunction

    static function bit responses_done();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (expected[column][port].size() != 0) return 0;
        end
      end
      return 1;
    endfunction

    static task wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    static task wait_idle(int limit = 40000);
      int waited;
      waited = 0;
      while (!all_idle()) begin
        @(posedge core_clk);
        waited++;
        if (waited == limit) begin
          fail($sformatf("traffic did not drain in %0d cycles", limit));
          show_state();
          finish_bench();
        end
      end
      wait_cycles(2);
    endtask

    static function void show_state();
      for (int column = 0; column < COLUMNS; column++) begin
        $display("  column %0d: queued ctx %0d rw %0d cdef %0d lr %0d, outstanding ctx %0d cdef %0d lr %0d, rows %0d waiting %0d",
                 column, queue[column][CTX].size(), queue[column][RW].size(), queue[column][CDEF].size(),
                 queue[column][LR].size(), expected[column][CTX].size(), expected[column][CDEF].size(),
                 expected[column][LR].size(), rows_done[column], seq_waiting[column]);
      end
      for (int id = 0; id < SEAMS; id++) begin
        $display("  seam %0d: writer rows %0d, reader rows %0d", id, seam_writer_rows[id], seam_reader_rows[id]);
      end
    endfunction

    static function void set_rsp_ready(int percent);
      for (int column = 0; column < COLUMNS; column++) begin
        for (int port = 0; port < PORTS; port++) begin
          rsp_ready_percent[column][port] = percent;
        end
      end
    endfunction

    static function void burst_start();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int port = 0; port < PORTS; port++) begin
          burst_count[column][port] = 0;
        end
      end
    endfunction

    static function void check_burst(int column, int port, int count, string what);
      if (burst_count[column][port] != count) begin
        fail($sformatf("column %0d %s: %0d of %0d requests accepted", column, what, burst_count[column][port], count));
      end else if (burst_last[column][port] - burst_first[column][port] + 1 != count) begin
        fail($sformatf("column %0d %s: %0d requests took %0d cycles, expected one a cycle", column, what, count,
                       burst_last[column][port] - burst_first[column][port] + 1));
      end
    endfunction

    // APB MASTER
    static task apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output logic slverr);
      longint ticket;
      while (apb_command_valid) begin
        @(posedge apb_pclk);
      end
      if (write && address[11:2] == REG_CTRL[11:2]) begin
        ctrl_written = 1;
      end
      apb_command_write = write;
      apb_command_address = address;
      apb_command_data = write ? wdata : $urandom;
      ticket = apb_done_count + 1;
      apb_command_valid = 1;
      while (apb_done_count < ticket) begin
        @(posedge apb_pclk);
      end
      rdata = apb_result_data;
      slverr = apb_result_slverr;
      if (apb_result_ready !== 1'b1) begin
        fail($sformatf("apb_pready is %b in the access phase at %h", apb_result_ready, address));
      end
    endtask

    static function bit mapped(logic [11:0] address);
      return address[11:2] <= 10'h009;
    endfunction

    static function void note_register_write(logic [11:0] address, logic [31:0] data);
      case ({address[11:2], 2'b00})
        REG_CTRL: reg_ctrl = data[3:0];
        12'h010: reg_width[0] = data[10:0];
        12'h014: reg_width[1] = data[10:0];
        12'h018: reg_width[2] = data[10:0];
        12'h01C: reg_width[3] = data[10:0];
        default: ;
      endcase
    endfunction

    static task apb_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      logic slverr;
      apb_access(1'b1, address, data, ignored, slverr);
      if (slverr !== !mapped(address)) begin
        fail($sformatf("APB write to %h: pslverr %b", address, slverr));
      end
      if (mapped(address)) begin
        note_register_write(address, data);
      end
    endtask

    static task apb_read(input logic [11:0] address, output logic [31:0] data);
      logic slverr;
      apb_access(1'b0, address, '0, data, slverr);
      if (slverr !== !mapped(address)) begin
        fail($sformatf("APB read of %h: pslverr %b", address, slverr));
      end
    endtask

    static task apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
      logic [31:0] data;
      apb_read(address, data);
      if ((data & mask) !== (value & mask)) begin
        fail($sformatf("APB read of %h gives %h, expected %h under mask %h", address, data, value, mask));
      end
    endtask

    static task apb_poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what, input int limit = 300);
      logic [31:0] data;
      int polls;
      polls = 0;
      apb_read(address, data);
      while ((data & mask) !== (value & mask)) begin
        polls++;
        if (polls == limit) begin
          fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
          return;
        end
        apb_read(address, data);
      end
    endtask

    static function logic [31:0] error_word();
      logic [31:0] word;
      word = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        word[8 * column +: 6] = err_model[column];
      end
      return word;
    endfunction

    static function logic [31:0] rows_word();
      logic [31:0] word;
      for (int column = 0; column < COLUMNS; column++) begin
        word[8 * column +: 8] = 8'(rows_done[column]);
      end
      return word;
    endfunction

    // Status arrives in a loop, so a register is polled until it shows the model and then read again.
    static task check_errors(input string what);
      apb_poll(REG_ERROR, error_word(), '1, what);
      apb_expect(REG_ERROR, error_word());
    endtask

    static task check_rows(input string what);
      apb_poll(REG_ROWS, rows_word(), '1, what);
      apb_expect(REG_ROWS, rows_word());
    endtask

    static task wait_settled(input string what);
      apb_poll(REG_STATUS, 32'h1, 32'h3, what, 400);
    endtask

    static task adopt_registers();
      cfg_enables = reg_ctrl;
      for (int column = 0; column < COLUMNS; column++) begin
        cfg_width[column] = reg_width[column];
      end
    endtask

    static task configure(input logic [3:0] enables, input int width0, input int width1, input int width2,
                             input int width3);
      int widths [COLUMNS];
      bit changed;
      widths = '{width0, width1, width2, width3};
      wait_idle();
      config_changing = 1;

      // Widths go first. A disabled column may hold requests that it takes once its enable
      // arrives, and they must meet the new widths.
      changed = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        if (reg_width[column] != widths[column]) begin
          apb_write(REG_WIDTH0 + 12'(4 * column), {21'($urandom), 11'(widths[column])});
          changed = 1;
        end
      end
      if (changed) begin
        wait_settled("width transfer");
      end
      for (int column = 0; column < COLUMNS; column++) begin
        cfg_width[column] = reg_width[column];
      end
      apb_write(REG_CTRL, {28'($urandom), enables});
      wait_settled("configuration transfer");
      adopt_registers();
      wait_cycles(4);
      config_changing = 0;
    endtask

    static task frame_start();
      wait_idle();
      apb_write(REG_FRAME, 32'h1);
      model_frame_start();
      wait_settled("frame start transfer");
      wait_cycles(4);
    endtask

    // RESETS
    static task core_reset_pulse(input int length, input real phase);
      longint ticket;
      ticket = core_reset_count + 1;
      core_reset_length = length;
      core_reset_phase = phase;
      core_reset_go = 1;
      while (core_reset_count < ticket) begin
        @(posedge core_clk);
      end
    endtask

    static task apb_reset_pulse(input int length, input real phase);
      longint ticket;
      ticket = apb_reset_count + 1;
      apb_reset_length = length;
      apb_reset_phase = phase;
      apb_reset_go = 1;
      while (apb_reset_count < ticket) begin
        @(posedge core_clk);
      end
    endtask

    // After a core reset the APB side sends the whole configuration again.
    static task recover_core_reset(input string what);
      wait_cycles(300);
      wait_settled(what);
      wait_cycles(8);
    endtask

    // The register file sends its defaults after its own reset. STATUS may still show the old state
    // for a while, so the wait is long before the defaults are taken as arrived.
    static task recover_apb_reset(input string what);
      wait_cycles(300);
      wait_settled(what);
      adopt_registers();
      wait_cycles(8);
      config_changing = 0;
    endtask

    // ROW FILL AND READBACK
    static function void fill_row(int column, int code, int gap = 0);
      int limit;
      limit = limit_of(column, code);
      for (int x = 0; x < limit; x += 12) begin
        push_rw(column, code, x, 12, x + 12 >= limit, random_samples(), gap);
      end
    endfunction

    static function void readback_row(int column, int code, int step, int gap = 0);
      for (int x = 0; x < ROW_SAMPLES; x += step) begin
        push_row_read(column, code, x, gap);
      end
    endfunction

    // Empty both gather buffers with a count-0 beat carrying rw_last, let the SRAM writes finish, and
    // mark everything written so far as safe from a core reset.
    static task settle_quiet();
      wait_idle();
      for (int column = 0; column < COLUMNS; column++) begin
        if (cfg_enables[column]) begin
          push_rw(column, 0, 0, 0, 1, '0);
          push_rw(column, 4, 0, 0, 1, '0);
        end
      end
      wait_idle();
      wait_cycles(40);
      mark_quiet();
    endtask

    // PROBES
    static function void clear_probes();
      for (int probe = 0; probe < PROBES; probe++) begin
        probe_cycle[probe] = -1;
        response_cycle[probe] = -1;
      end
    endfunction

    static function int probe_write(int column);
      return 1 + column;
    endfunction

    static function int probe_read(int column);
      return 5 + column;
    endfunction

    static function int probe_after(int column);
      return 9 + column;
    endfunction

    // The last request pushed on a port waits until delta cycles after the probe was accepted.
    static function void chain_last(int column, int port, int wait_probe, int delta);
      request_t request;
      request = queue[column][port].pop_back();
      request.wait_probe = 8'(wait_probe);
      request.wait_delta = 16'(delta);
      queue[column][port].push_back(request);
    endfunction

    // SMOKE
    static task test_smoke();
      logic [31:0] data;
      logic slverr;
      logic [11:0] unmapped [8];
      longint start;
      int code;
      int writer;
      int reader;
      unmapped = '{12'h028, 12'h02C, 12'h030, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};

      // REGISTER FILE
      config_changing = 1;
      apb_expect(REG_ID, ID_VALUE);
      apb_expect(REG_CTRL, 32'h0, 32'hF);
      apb_expect(REG_FRAME, 32'h0);
      apb_expect(REG_STATUS, 32'h1, 32'h3);
      for (int column = 0; column < COLUMNS; column++) begin
        apb_expect(REG_WIDTH0 + 12'(4 * column), 32'h600, 32'h7FF);
      end
      apb_expect(REG_ERROR, 32'h0);
      apb_expect(REG_ROWS, 32'h0);
      foreach (unmapped[index]) begin
        apb_access(1'b0, unmapped[index], '0, data, slverr);
        if (data !== 32'h0 || slverr !== 1'b1) begin
          fail($sformatf("unmapped read of %h gives %h with pslverr %b", unmapped[index], data, slverr));
        end
        apb_access(1'b1, unmapped[index], $urandom, data, slverr);
        if (slverr !== 1'b1) begin
          fail($sformatf("unmapped write to %h gives pslverr %b", unmapped[index], slverr));
        end
      end
      apb_expect(REG_CTRL, 32'h0, 32'hF);
      apb_write(REG_ID, '1);
      apb_write(REG_STATUS, '1);
      apb_write(REG_ERROR, '1);
      apb_write(REG_ROWS, '1);
      apb_expect(REG_ID, ID_VALUE);
      apb_expect(REG_ERROR, 32'h0);
      apb_expect(REG_ROWS, 32'h0);
      apb_expect(REG_STATUS, 32'h1, 32'h3);
      apb_expect(12'h001, ID_VALUE);
      apb_expect(12'h003, ID_VALUE);
      apb_write(12'h006, 32'h5);
      apb_expect(REG_STATUS, 32'h2, 32'h2);
      apb_expect(REG_CTRL, 32'h5, 32'hF);
      wait_settled("write to CTRL at 0x006");
      for (int column = 0; column < COLUMNS; column++) begin
        apb_write(REG_WIDTH0 + 12'(4 * column), 32'h155 + 32'(column * 32'h111));
      end
      for (int column = 0; column < COLUMNS; column++) begin
        apb_expect(REG_WIDTH0 + 12'(4 * column), 32'h155 + 32'(column * 32'h111), 32'h7FF);
      end
      apb_write(REG_FRAME, 32'h1);
      model_frame_start();
      apb_expect(REG_FRAME, 32'h0);
      wait_settled("register writes");
      configure(4'hF, 1536, 1536, 1536, 1536);
      set_rsp_ready(100);

      // EVERY PORT AND CLASS
      start = cycle + 10;
      for (int column = 0; column < COLUMNS; column++) begin
        push_ctx(column, 1, 0, 3, 8'hFF, random_fields(), 0, 0, 0, start);
        push_ctx(column, 0, 0, 3, 8'h00, '0, 0, 0, 10);
        push_ctx(column, 1, 0, 63, 8'h81, random_fields(), 0, 0, 10);
        push_ctx(column, 0, 0, 63, 8'h00, '0, 0, 0, 10);
        push_ctx(column, 1, 1, 1, 8'hFF, random_fields(), 0, 0, 10);
        push_ctx(column, 0, 1, 1, 8'h00, '0, 1, 0, 10);
        push_ctx(column, 0, 1, 1, 8'h00, '0, 0, 0, 10);
        push_rw(column, 0, 0, 12, 0, random_samples(), 0, start);
        push_rw(column, 3, 100, 12, 1, random_samples(), 10);
        push_rw(column, 5, 36, 12, 0, random_samples(), 10);
        push_rw(column, 10, 1524, 12, 1, random_samples(), 10);
        push_rw(column, 1, 13, 5, 1, random_samples(), 10);
        push_cdef(column, 0, 0, 0, start + 120);
        push_cdef(column, 3, 100, 20);
        push_cdef(column, 1, 12, 20);
        push_lr(column, 1, 36, 0, 0, start + 120);
        push_lr(column, 6, 1524, 0, 20);
      end
      wait_idle();

      // SEAMS OF EVERY BOUNDARY AND THE MISSING ONES
      for (int boundary = 0; boundary < COLUMNS - 1; boundary++) begin
        push_seam_write(boundary, 13, 5, random_seam_word(), 0);
        push_seam_write(boundary, 13, 9, random_seam_word(), 1);
        push_seam_read(boundary + 1, 8, 5, 0);
        push_seam_read(boundary + 1, 8, 9, 1);
        push_seam_write(boundary + 1, 12, 20, random_seam_word(), 1);
        push_seam_read(boundary, 9, 20, 1);
      end
      push_seam_write(0, 12, 1, random_seam_word(), 1);
      push_seam_read(0, 8, 1, 1);
      push_seam_write(3, 13, 1, random_seam_word(), 1);
      push_seam_read(3, 9, 1, 1);
      wait_idle();
      check_errors("seam accesses towards missing neighbours");

      // SEAM LATENCY ON OPEN SIDES
      for (int boundary = 0; boundary < COLUMNS - 1; boundary++) begin
        push_seam_write(boundary, 13, 7, random_seam_word(), 1);
        push_seam_write(boundary + 1, 12, 7, random_seam_word(), 1);
      end
      wait_idle();
      wait_cycles(40);
      for (int boundary = 0; boundary < COLUMNS - 1; boundary++) begin
        push_seam_read(boundary + 1, 8, 7, 0, 0);
        push_seam_read(boundary + 1, 8, 9, 1, 20);
        push_seam_read(boundary, 9, 7, 1, 0);
      end
      wait_idle();

      // ONE SUPERBLOCK ROW IN EVERY COLUMN
      for (int column = 0; column < COLUMNS; column++) begin
        push_ctx(column, 0, 0, 0, 8'h00, '0, 0, 1, 5);
      end
      wait_idle();
      check_rows("one superblock row per column");

      // THROUGHPUT
      wait_cycles(20);
      burst_start();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int index = 0; index < 40; index++) begin
          push_ctx(column, 0, index % 3 == 0, index % 64, 8'h00, '0);
        end
      end
      wait_idle();
      for (int column = 0; column < COLUMNS; column++) begin
        check_burst(column, CTX, 40, "context reads offered every cycle");
      end
      burst_start();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int index = 0; index < 100; index++) begin
          push_rw(column, 7, 12 * index, 12, index == 99, random_samples());
        end
      end
      wait_idle();
      for (int column = 0; column < COLUMNS; column++) begin
        check_burst(column, RW, 100, "row beats offered every cycle with no read");
      end
      wait_cycles(40);
      burst_start();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int index = 0; index < 60; index++) begin
          push_cdef(column, index % 4, random_range(0, 1535));
          push_lr(column, 3, 12 * index + random_range(0, 11));
        end
      end
      wait_idle();
      for (int column = 0; column < COLUMNS; column++) begin
        check_burst(column, CDEF, 60, "CDEF reads offered every cycle");
        check_burst(column, LR, 60, "restoration reads offered every cycle");
      end
      burst_start();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int index = 0; index < 40; index++) begin
          push_ctx(column, 1, index % 4 == 0, index % 64, 8'($urandom), random_fields());
        end
      end
      wait_idle();
      for (int column = 0; column < COLUMNS; column++) begin
        if (burst_count[column][CTX] != 40 || burst_last[column][CTX] - burst_first[column][CTX] != 78) begin
          fail($sformatf("column %0d: 40 updates offered every cycle took %0d cycles, expected one every two",
                         column, burst_last[column][CTX] - burst_first[column][CTX] + 1));
        end
      end

      frame_start();
      check_errors("errors after frame start");
      check_rows("rows after frame start");

      // ROW WRITE TO READ ON IDLE PORTS
      // One whole word goes to an empty gather buffer, and a read of it is offered in the next cycle.
      for (int buffer = 0; buffer < 2; buffer++) begin
        code = (buffer == 0) ? 1 : 6;
        settle_quiet();
        clear_probes();
        start = cycle + 10;
        for (int column = 0; column < COLUMNS; column++) begin
          push_rw(column, code, 12 * (30 + column), 12, 0, random_samples(), 0, start, probe_write(column));
          push_row_read(column, code, 12 * (30 + column), 0, start + 1, probe_read(column));
        end
        wait_idle();
        for (int column = 0; column < COLUMNS; column++) begin
          check_count($sformatf("column %0d beat to row %0d offered in an idle cycle, cycles to acceptance", column, code),
                      probe_cycle[probe_write(column)] - start, RW_ACCEPT_LATENCY);
          check_count($sformatf("column %0d read of row %0d offered a cycle after the beat, cycles to acceptance", column, code),
                      probe_cycle[probe_read(column)] - probe_cycle[probe_write(column)], 1);
          check_count($sformatf("column %0d beat to row %0d, cycles to the data of the next read at the pins", column, code),
                      response_cycle[probe_read(column)] - probe_cycle[probe_write(column)], RW_TO_READ_LATENCY);
        end
      end
      $display("FIGURE rw_to_read_cycles %0d", response_cycle[probe_read(0)] - probe_cycle[probe_write(0)]);

      // SEAM WRITE TO A WAITING READ
      // The read is accepted while its row is not yet written, and it leaves once the writer's last
      // word of the row has reached the seam SRAM. Even and odd seam SRAMs go in turn so that no
      // column has two seam reads waiting.
      frame_start();
      for (int parity = 0; parity < 2; parity++) begin
        clear_probes();
        start = cycle + 10;
        for (int id = parity; id < SEAMS; id += 2) begin
          writer = seam_writer(id);
          reader = seam_reader(id);
          push_lr(reader, seam_reader_code(id), 7, 1, 0, start, 20 + id);
          push_rw(writer, seam_writer_code(id), 7, 12, 1, {60'b0, random_seam_word()}, 0, start + 12, 30 + id);
        end
        wait_idle();
        for (int id = parity; id < SEAMS; id += 2) begin
          check_count($sformatf("seam %0d read accepted before the row was written, cycles to acceptance of the last word", id),
                      probe_cycle[30 + id] - probe_cycle[20 + id], 12);
          check_count($sformatf("seam %0d last word of the row, cycles to the data of the waiting read at the pins", id),
                      response_cycle[20 + id] - probe_cycle[30 + id], SEAM_WRITE_TO_READ_LATENCY);
        end
      end
      $display("FIGURE seam_write_to_read_cycles %0d", response_cycle[21] - probe_cycle[31]);
      if (!latency_seen[CTX] || !latency_seen[CDEF] || !latency_seen[LR] || !seam_latency_seen || !apb_access_seen) begin
        fail("a read or APB access count of the latency table was not measured");
      end
    endtask

    static function void check_count(string what, longint measured, int expected);
      if (measured != longint'(expected)) begin
        fail($sformatf("%s: %0d, expected %0d", what, measured, expected));
      end else if (verbose) begin
        $display("%s: %0d", what, measured);
      end
    endfunction

    // CONTEXT PORT
    static function void left_sequence(int column);
      push_ctx(column, 1, 1, 0, 8'hFF, random_fields(), 0, 0, random_range(0, 3));
      push_ctx(column, 0, 1, 0, 8'h00, '0, 0, 0, random_range(0, 3));
      push_ctx(column, 0, 1, 0, 8'h00, '0, 1, 0, random_range(0, 3));
      push_ctx(column, 0, 1, 0, 8'h00, '0, 0, 0, random_range(0, 3));
      push_ctx(column, 1, 1, 0, 8'h0F, random_fields(), 0, 0, random_range(0, 3));
      push_ctx(column, 0, 0, 5, 8'h00, '0, 1, 0, random_range(0, 3));
      push_ctx(column, 0, 1, 0, 8'h00, '0, 0, 0, random_range(0, 3));
      push_ctx(column, 1, 1, 1, 8'hFF, random_fields(), 0, 0, random_range(0, 3));
      push_ctx(column, 1, 1, 2, 8'hFF, random_fields(), 1, 0, random_range(0, 3));
      push_ctx(column, 0, 1, 1, 8'h00, '0, 0, 0, random_range(0, 3));
      push_ctx(column, 0, 1, 2, 8'h00, '0, 0, 0, random_range(0, 3));
      push_ctx(column, 0, 1, 1, 8'h00, '0, 0, 1, random_range(0, 3));
      push_ctx(column, 0, 1, 1, 8'h00, '0, 0, 0, random_range(0, 3));
      push_ctx(column, 0, 1, 0, 8'h00, '0, 0, 0, random_range(0, 3));
      push_ctx(column, 1, 1, 3, 8'hFF, random_fields(), 1, 1, random_range(0, 3));
      push_ctx(column, 0, 1, 3, 8'h00, '0, 0, 0, random_range(0, 3));
      push_ctx(column, 0, 1, 3, 8'h00, '0, 1, 0, random_range(0, 3));
      push_ctx(column, 0, 1, 3, 8'h00, '0, 0, 0, random_range(0, 3));
      push_ctx(column, 1, 1, 2, 8'hFF, random_fields(), 1, 0, random_range(0, 3));
      push_ctx(column, 0, 1, 2, 8'h00, '0, 0, 0, random_range(0, 3));
      push_ctx(column, 1, 1, 0, 8'hFF, random_fields(), 0, 1, random_range(0, 3));
      push_ctx(column, 0, 1, 0, 8'h00, '0, 0, 0, random_range(0, 3));
      push_ctx(column, 1, 0, 9, 8'hFF, random_fields(), 1, 1, random_range(0, 3));
      push_ctx(column, 0, 1, 0, 8'h00, '0, 0, 0, random_range(0, 3));
    endfunction

    static function void random_ctx(int column, int count, int row_ends);
      int spacing;
      int addr;
      bit left;
      logic [7:0] mask;
      spacing = (row_ends == 0) ? count + 1 : count / row_ends;
      for (int index = 0; index < count; index++) begin
        left = ($urandom % 100) < 30;
        if (left) begin
          addr = (($urandom % 20) == 0) ? random_range(4, 63) : random_range(0, 3);
        end else begin
          addr = (($urandom % 2) == 0) ? random_range(0, 63) : 40 + int'($urandom % 4);
        end
        case ($urandom % 5)
          0: mask = 8'hFF;
          1: mask = 8'h0F;
          2: mask = 8'h1 << ($urandom % 8);
          default: mask = 8'($urandom);
        endcase
        push_ctx(column, ($urandom % 100) < 45, left, addr, mask, random_fields(), ($urandom % 100) < 6,
                 index % spacing == spacing - 1,
                 (($urandom % 10) < 6) ? 0 : (($urandom % 4) == 0 ? random_range(0, 8) : random_range(1, 2)));
      end
    endfunction

    static task test_ctx();
      int words [5];
      words = '{0, 21, 47, 48, 63};
      configure(4'hF, 1536, 1536, 1536, 1536);
      set_rsp_ready(100);

      // REWRITE WITH FEWER ONES
      for (int column = 0; column < COLUMNS; column++) begin
        foreach (words[index]) begin
          push_ctx(column, 1, 0, words[index], 8'hFF, '1);
          push_ctx(column, 1, 0, words[index], 8'hFF, {8{32'h5555_5555}}, 0, 0, 12);
          push_ctx(column, 0, 0, words[index], 8'h00, '0, 0, 0, 12);
          push_ctx(column, 1, 0, words[index], 8'h0F, '0, 0, 0, 12);
          push_ctx(column, 0, 0, words[index], 8'h00, '0, 0, 0, 12);
          push_ctx(column, 1, 0, words[index], 8'hF0, {8{32'hAAAA_AAAA}}, 0, 0, 12);
          push_ctx(column, 0, 0, words[index], 8'h00, '0, 0, 0, 0);
        end
      end
      wait_idle();

      // LEFT COPIES: SWAP, CLEAR AND BOTH
      for (int column = 0; column < COLUMNS; column++) begin
        left_sequence(column);
      end
      wait_idle();
      check_rows("superblock rows of the left-context sequence");

      // LEFT ADDRESS ERRORS
      for (int column = 1; column < COLUMNS; column += 2) begin
        push_ctx(column, 1, 1, 6, 8'hFF, random_fields(), 1, 0, 2);
        push_ctx(column, 0, 1, 2, 8'h00, '0, 0, 0, 2);
        push_ctx(column, 0, 1, 37, 8'h00, '0, 0, 0, 2);
      end
      wait_idle();
      check_errors("left-context address errors");

      // RANDOM TRAFFIC WITH BACK-PRESSURE
      for (int column = 0; column < COLUMNS; column++) begin
        rsp_ready_percent[column][CTX] = random_range(40, 100);
        random_ctx(column, 900, 3);
      end
      wait_idle();

      // FULL RESPONSE BUFFER
      for (int column = 0; column < COLUMNS; column++) begin
        rsp_ready_percent[column][CTX] = 0;
        for (int index = 0; index < 12; index++) begin
          push_ctx(column, 0, index % 2, index % 4, 8'h00, '0);
        end
      end
      wait_cycles(40);
      for (int column = 0; column < COLUMNS; column++) begin
        if (expected[column][CTX].size() != CTX_RESPONSES) begin
          fail($sformatf("column %0d holds %0d context reads with the response ready low, expected %0d",
                         column, expected[column][CTX].size(), CTX_RESPONSES));
        end
      end
      set_rsp_ready(100);
      wait_idle();
      check_errors("errors after random context traffic");
      check_rows("superblock rows after random context traffic");

      test_frame_overlap();
    endtask

    // FRAME START IN LEFT-CONTEXT TRAFFIC
    // One transfer carries the frame start, disables columns 0 to 2 and enables column 3, so the
    // disabled columns take their last request in the cycle of the pulse and column 3 its first in
    // the next. Columns 1 and 2 update out of phase, so one of them updates with the pulse.
    static task test_frame_overlap();
      longint due;
      longint pulse;
      longint early;
      longint late;
      configure(4'hF, 1536, 1536, 1536, 1536);
      set_rsp_ready(100);
      frame_start();

      // KNOWN DATA IN BOTH COPIES
      for (int column = 0; column < COLUMNS; column++) begin
        for (int word = 0; word < 4; word++) begin
          push_ctx(column, 1, 1, word, 8'hFF, random_fields());
        end
        push_ctx(column, 0, 1, 0, 8'h00, '0, 1);
        for (int word = 0; word < 4; word++) begin
          push_ctx(column, 1, 1, word, 8'hFF, random_fields());
        end
        for (int word = 0; word < 4; word++) begin
          push_ctx(column, 0, 1, word, 8'h00, '0);
        end
      end
      wait_idle();

      // COLUMN 3 DISABLED WITH ITS READS OFFERED
      configure(4'h7, 1536, 1536, 1536, 1536);
      for (int word = 0; word < 4; word++) begin
        push_ctx(3, 0, 1, word, 8'h00, '0);
      end

      // The configuration sender must be past its guard time, so that the first write below
      // leaves alone and the next two are gathered into one transfer.
      wait_cycles(100);

      // STREAMS ACROSS THE TRANSFER
      due = cycle + 4;
      for (int index = 0; index < FRAME_STREAM; index++) begin
        push_ctx(0, 0, 1, index % 4, 8'h00, '0, 0, 0, 0, due);
        push_ctx(1, 1, 1, index % 4, 8'hFF, random_fields(), 0, 0, 0, due);
        push_ctx(2, 1, 1, index % 4, 8'hFF, random_fields(), 0, 0, 0, due + 1);
      end
      burst_start();
      config_changing = 1;
      frame_enable_wait = 4'h8;
      apb_write(REG_CTRL, {28'($urandom), 4'h7});
      apb_write(REG_CTRL, {28'($urandom), 4'h8});
      apb_write(REG_FRAME, 32'h1);
      wait_settled("frame start in left-context traffic");
      if (frame_enable_wait != 0) begin
        fail("column 3 was not enabled by the frame transfer");
      end

      // ALIGNMENT AT THE PORTS
      pulse = last_accept[0][CTX];
      early = (last_accept[1][CTX] < last_accept[2][CTX]) ? last_accept[1][CTX] : last_accept[2][CTX];
      late = (last_accept[1][CTX] < last_accept[2][CTX]) ? last_accept[2][CTX] : last_accept[1][CTX];
      for (int column = 0; column < 3; column++) begin
        if (queue[column][CTX].size() == 0) begin
          fail($sformatf("column %0d ran out of requests before the frame transfer disabled it", column));
        end
      end
      if (late != pulse || early != pulse - 1) begin
        fail($sformatf("last updates of columns 1 and 2 in cycles %0d and %0d, last read of column 0 in cycle %0d",
                       last_accept[1][CTX], last_accept[2][CTX], pulse));
      end
      if (burst_count[3][CTX] == 0 || burst_first[3][CTX] != pulse + 1) begin
        fail($sformatf("column 3 first accepted in cycle %0d, expected %0d", burst_first[3][CTX], pulse + 1));
      end
      if (verbose) begin
        $display("frame pulse in cycle %0d, update in that cycle by column %0d", pulse,
                 (last_accept[1][CTX] == pulse) ? 1 : 2);
      end

      // Requests not yet offered are withdrawn. The head of each queue is offered, so it stays
      // and is taken once its column is enabled again.
      for (int column = 0; column < 3; column++) begin
        while (queue[column][CTX].size() > 1) begin
          void'(queue[column][CTX].pop_back());
        end
      end
      adopt_registers();
      config_changing = 0;

      // BOTH COPIES READ BACK
      // Stream updates write one word each in turn, so the update that followed the pulse cannot
      // hide the one accepted with it.
      configure(4'hF, 1536, 1536, 1536, 1536);
      for (int column = 0; column < COLUMNS; column++) begin
        for (int word = 0; word < 8; word++) begin
          push_ctx(column, 0, 1, word % 4, 8'h00, '0, word == 3);
        end
      end
      wait_idle();
      check_errors("no errors with a frame start in left-context traffic");
    endtask

    // ORDER
    static function void note_relation(int buffer, int write_probe, int read_probe);
      longint relation;
      if (probe_cycle[write_probe] < 0 || probe_cycle[read_probe] < 0) return;
      relation = probe_cycle[read_probe] - probe_cycle[write_probe];
      if (relation >= -10 && relation <= 12) begin
        order_relation[buffer][relation + 10]++;
      end
    endfunction

    // Read and write of the same samples at a chosen distance, on idle ports so that they are
    // accepted in the planned cycles.
    static task order_case(int buffer, int kind, int distance, int word);
      int code;
      int x;
      longint start;
      code = (buffer == 0) ? 1 : 6;
      x = 12 * word;
      wait_idle();
      wait_cycles(12);
      clear_probes();
      start = cycle + 6;
      for (int column = 0; column < COLUMNS; column++) begin
        case (kind)
          0: begin
            push_rw(column, code, x + 3, 3, 0, random_samples(), 0, start, probe_write(column));
            push_row_read(column, code, x, 0, start + distance, probe_read(column));
          end
          1: begin
            push_rw(column, code, x + 3, 3, 1, random_samples(), 0, start, probe_write(column));
            push_row_read(column, code, x, 0, start + distance, probe_read(column));
          end
          2: begin
            push_rw(column, code, x, 12, 0, random_samples(), 0, start, probe_write(column));
            push_row_read(column, code, x, 0, start + distance, probe_read(column));
          end
          3: begin
            push_row_read(column, code, x, 0, start, probe_read(column));
            push_rw(column, code, x + 4, 5, distance % 2, random_samples(), 0, start + distance, probe_write(column));
          end
          4: begin
            push_rw(column, code, x + 6, 12, 1, random_samples(), 0, start, probe_write(column));
            push_row_read(column, code, x, 0, start + distance, probe_read(column));
            push_row_read(column, code, x + 12, 0, 0);
            push_row_read(column, code, x + 6, 0, 0);
          end
          default: begin
            push_rw(column, code, x + 1, 2, 0, random_samples(), 0, start, probe_write(column));
            push_rw(column, code, 0, 0, 1, '0, 0, start + 1);
            push_row_read(column, code, x, 0, start + distance, probe_read(column));
          end
        endcase
      end
      wait_idle();
      for (int column = 0; column < COLUMNS; column++) begin
        note_relation(buffer, probe_write(column), probe_read(column));
      end
    endtask

    // The gather buffer is filled with partial entries while reads of another row keep the port
    // busy. A read of one of the entries' samples is then followed by a beat to the same samples.
    static task full_gather_case(int buffer, int fill, int distance);
      int code;
      int other;
      longint start;
      code = (buffer == 0) ? 2 : 9;
      other = (buffer == 0) ? 0 : 4;
      wait_idle();
      wait_cycles(12);
      clear_probes();
      start = cycle + 6;
      for (int column = 0; column < COLUMNS; column++) begin
        for (int index = 0; index < fill; index++) begin
          push_rw(column, code, 12 * (20 + index) + 3, 2, 0, random_samples(), 0, start,
                  (index == fill - 1) ? probe_write(column) : 0);
        end
        for (int index = 0; index < 8; index++) begin
          push_row_read(column, other, random_range(0, 1500), 0, start);
        end
        push_row_read(column, code, 12 * (20 + fill / 2), 0, 0, probe_read(column));
        chain_last(column, (buffer == 0) ? CDEF : LR, probe_write(column), 1);
        for (int index = 0; index < 8; index++) begin
          push_row_read(column, other, random_range(0, 1500), 0, 0);
        end
        push_rw(column, code, 12 * (20 + fill / 2) + 3, 2, 0, random_samples(), 0, 0, probe_after(column));
        chain_last(column, RW, probe_read(column), distance);
        push_rw(column, code, 0, 0, 1, '0);
      end
      wait_idle();
      for (int column = 0; column < COLUMNS; column++) begin
        if (probe_cycle[probe_after(column)] - probe_cycle[probe_read(column)] == 1) begin
          order_relation[buffer][23]++;
        end
      end
    endtask

    // One sample of a word waits in the gather buffer, behind up to three other partly written
    // words, while reads take the word at every offset, once as the first word of the window and
    // once as the second. Four partly written words of 0x2AA first pass through the buffer, so the
    // samples that an entry does not hold differ from the 0x155 in the SRAM, and a read that takes
    // any of them from the gather buffer shows it. The case fails with one mask bit of the
    // second-word lookup forced on.
    static task partial_entry_case(int buffer, int word, int sample, int ahead);
      int code;
      longint start;
      code = (buffer == 0) ? 1 : 6;
      wait_idle();
      for (int column = 0; column < COLUMNS; column++) begin
        push_rw(column, code, 12 * (word - 1), 12, 0, same_samples(10'h155));
        push_rw(column, code, 12 * word, 12, 0, same_samples(10'h155));
        for (int index = 2; index < 6; index++) begin
          push_rw(column, code, 12 * (word + index), 12, 0, same_samples(10'h2AA));
        end
        for (int index = 2; index < 6; index++) begin
          push_rw(column, code, 12 * (word + index) + 1, 11, 0, same_samples(10'h2AA));
        end
        push_rw(column, code, 0, 0, 1, '0);
      end
      wait_idle();
      wait_cycles(12);
      start = cycle + 6;
      for (int column = 0; column < COLUMNS; column++) begin
        for (int index = 0; index < ahead; index++) begin
          push_rw(column, code, 12 * (word + 2 + index) + 5, 1, 0, same_samples(10'h2AA), 0,
                  (index == 0) ? start : 0);
        end
        push_rw(column, code, 12 * word + sample, 1, 0, same_samples(10'h0F0), 0, (ahead == 0) ? start : 0);
        push_row_read(column, code, 12 * word, 0, start + ahead + 2);
        for (int offset = 1; offset < 12; offset++) begin
          push_row_read(column, code, 12 * (word - 1) + offset, 0);
        end
        push_rw(column, code, 0, 0, 1, '0, 20);
      end
      wait_idle();
    endtask

    static task test_order();
      int word;
      configure(4'hF, 1536, 1536, 1536, 1536);
      set_rsp_ready(100);
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int index = 0; index < 24; index++) begin
          order_relation[buffer][index] = 0;
        end
      end

      // CONTEXT FORWARDING AT 1, 2 AND 3 CYCLES
      for (int column = 0; column < COLUMNS; column++) begin
        for (int distance = 0; distance < 5; distance++) begin
          word = 8 + 6 * distance;
          push_ctx(column, 1, 0, word, 8'hFF, random_fields(), 0, 0, 6);
          push_ctx(column, 0, 0, word, 8'h00, '0, 0, 0, distance);
          push_ctx(column, 1, 0, word + 1, 8'h0F, random_fields(), 0, 0, 6);
          push_ctx(column, 1, 0, word + 1, 8'hF0, random_fields(), 0, 0, distance);
          push_ctx(column, 0, 0, word + 1, 8'h00, '0, 0, 0, 0);
          push_ctx(column, 0, 0, word + 2, 8'h00, '0, 0, 0, 6);
          push_ctx(column, 1, 0, word + 2, 8'hFF, random_fields(), 0, 0, distance);
          push_ctx(column, 0, 0, word + 2, 8'h00, '0, 0, 0, 0);
          push_ctx(column, 1, 0, word + 3, 8'h3C, random_fields(), 0, 0, 6);
          push_ctx(column, 1, 0, word + 4, 8'hC3, random_fields(), 0, 0, distance);
          push_ctx(column, 0, 0, word + 3, 8'h00, '0, 0, 0, 0);
          push_ctx(column, 0, 0, word + 4, 8'h00, '0, 0, 0, 0);
          push_ctx(column, 1, 0, word + 5, 8'h01, random_fields(), 0, 0, 6);
          push_ctx(column, 1, 0, word + 5, 8'h02, random_fields(), 0, 0, 0);
          push_ctx(column, 1, 0, word + 5, 8'h04, random_fields(), 0, 0, 0);
          push_ctx(column, 0, 0, word + 5, 8'h00, '0, 0, 0, distance);
        end
      end
      wait_idle();

      // KNOWN ROWS FOR THE PIXEL CASES
      for (int column = 0; column < COLUMNS; column++) begin
        fill_row(column, 1);
        fill_row(column, 6);
        fill_row(column, 2);
        fill_row(column, 9);
        fill_row(column, 0);
        fill_row(column, 4);
      end
      wait_idle();
      wait_cycles(40);

      // ROW WRITES AGAINST READS OF THE SAME SAMPLES
      word = 2;
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int kind = 0; kind < 6; kind++) begin
          for (int distance = (kind == 3) ? 1 : 0; distance <= ((kind == 0 || kind == 3) ? 3 : 8); distance++) begin
            order_case(buffer, kind, distance, word);
            word = (word >= 120) ? 2 : word + 2;
          end
        end
      end

      // FULL GATHER BUFFER
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int fill = 1; fill <= 9; fill++) begin
          full_gather_case(buffer, fill, 1);
          full_gather_case(buffer, fill, 2);
        end
      end

      // ONE SAMPLE OF A WORD IN THE GATHER BUFFER
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int ahead = 0; ahead < 4; ahead++) begin
          partial_entry_case(buffer, 40 + ahead, 0, ahead);
          partial_entry_case(buffer, 51 + ahead, 11, ahead);
        end
      end

      // EVERY ROW READ BACK, FROM THE GATHER BUFFER AND THEN FROM THE SRAMS
      for (int column = 0; column < COLUMNS; column++) begin
        readback_row(column, 1, 12);
        readback_row(column, 6, 12);
        readback_row(column, 2, 12);
        readback_row(column, 9, 12);
      end
      settle_quiet();
      for (int column = 0; column < COLUMNS; column++) begin
        readback_row(column, 1, 12);
        readback_row(column, 6, 12);
        readback_row(column, 2, 12);
        readback_row(column, 9, 12);
      end
      wait_idle();

      for (int buffer = 0; buffer < 2; buffer++) begin
        if (order_relation[buffer][10] == 0 || order_relation[buffer][11] == 0 || order_relation[buffer][9] == 0
            || order_relation[buffer][23] == 0) begin
          fail($sformatf("%s order cases not reached: same cycle %0d, read a cycle after %0d, write a cycle after %0d, full gather %0d",
                         (buffer == 0) ? "CDEF" : "restoration", order_relation[buffer][10],
                         order_relation[buffer][11], order_relation[buffer][9], order_relation[buffer][23]));
        end
        $display("order cases %s: same cycle %0d, read after write by 1 %0d, write after read by 1 %0d, full gather %0d",
                 (buffer == 0) ? "CDEF" : "restoration", order_relation[buffer][10], order_relation[buffer][11],
                 order_relation[buffer][9], order_relation[buffer][23]);
      end
      check_errors("no errors in the order cases");
    endtask

    // PIXEL BUFFERS
    static function void random_pixel(int column, int count);
      int code;
      int limit;
      int x;
      int count_samples;
      for (int index = 0; index < count; index++) begin
        case ($urandom % 10)
          0, 1, 2, 3: begin
            code = random_range(0, 11);
            limit = limit_of(column, code);
            case ($urandom % 10)
              0, 1, 2, 3, 4: x = random_range(0, 1535);
              5, 6, 7: x = 12 * random_range(0, 127);
              default: x = limit - random_range(0, 14);
            endcase
            count_samples = (($urandom % 10) < 6) ? 12 : random_range(0, 12);
            if (($urandom % 50) == 0) begin
              count_samples = random_range(13, 15);
            end else if (($urandom % 50) == 0) begin
              code = random_range(14, 15);
            end
            push_rw(column, code, (x < 0) ? 0 : x, count_samples, ($urandom % 10) == 0, random_samples(),
                    (($urandom % 10) < 7) ? 0 : random_range(0, 6));
          end
          4, 5, 6: begin
            code = random_range(0, 3);
            x = (($urandom % 10) == 0) ? limit_of(column, code) - random_range(-10, 8) : random_range(0, 1535);
            push_cdef(column, code, (x < 0) ? 0 : x, (($urandom % 10) < 7) ? 0 : random_range(0, 6));
          end
          default: begin
            code = random_range(0, 7);
            x = (($urandom % 20) == 0) ? random_range(1536, 2047) : random_range(0, 1535);
            push_lr(column, code, x, 0, (($urandom % 10) < 7) ? 0 : random_range(0, 6));
          end
        endcase
      end
    endfunction

    // Beat patterns of a deblocking writer, on two CDEF rows for buffer 0 and two stripe rows for
    // buffer 1: one row at unaligned positions, two rows interleaved at aligned positions, two rows
    // interleaved in beats of four samples, one row in beats of six, two rows interleaved at
    // unaligned positions, and two rows interleaved in beats of eight. The last pattern interleaves
    // two rows at unaligned positions after a first beat of seven samples each, behind four partly
    // written words of other rows that a writer left without a flush. The beats of eight fail when
    // a beat that only adds to pending entries waits for a second free entry, and the last pattern
    // fails when an untouched partly written entry never leaves.
    static function void sustained_beats(int column, int buffer, int pattern);
      int first;
      int second;
      int gap;
      int code;
      int x;
      int count;
      if (buffer == 0) begin
        first = (column < 2) ? 1 : 0;
        second = (column < 2) ? 3 : 2;
      end else begin
        first = (column < 2) ? 5 : 4;
        second = (column < 2) ? 9 : 6;
      end
      gap = 0;
      if (pattern == 6) begin
        for (int index = 0; index < 4; index++) begin
          push_rw(column, (index % 2 == 0) ? first ^ 1 : second ^ 1, 12 * (100 + index) + 4, 3, 0, random_samples());
        end
        gap = 30;
      end
      for (int beat = 0; beat < SUSTAINED_BEATS; beat++) begin
        code = (beat % 2 == 0) ? first : second;
        case (pattern)
          0: begin
            code = first;
            x = 5 + 12 * beat;
            count = 12;
          end
          1: begin
            x = 12 * (beat / 2);
            count = 12;
          end
          2: begin
            x = 4 * (beat / 2);
            count = 4;
          end
          3: begin
            code = first;
            x = 3 + 6 * beat;
            count = 6;
          end
          4: begin
            x = 7 + 12 * (beat / 2);
            count = 12;
          end
          5: begin
            x = 8 * (beat / 2);
            count = 8;
          end
          default: begin
            x = (beat < 2) ? 0 : 7 + 12 * (beat / 2 - 1);
            count = (beat < 2) ? 7 : 12;
          end
        endcase
        push_rw(column, code, x, count, beat == SUSTAINED_BEATS - 1, random_samples(), (beat == 0) ? gap : 0, 0,
                (beat == SUSTAINED_START) ? probe_write(column) : 0);
      end
    endfunction

    // Beats on one row of the buffer while reads of the same buffer are offered every cycle: beats
    // at unaligned positions every cycle, beats of six samples every second cycle, two rows
    // interleaved at aligned positions, and beats of four samples every second cycle.
    static function void mixed_traffic(int column, int buffer, int pattern);
      int first;
      int second;
      first = (buffer == 0) ? 1 : 5;
      second = (buffer == 0) ? 3 : 9;
      for (int beat = 0; beat < MIXED_BEATS; beat++) begin
        case (pattern)
          0: push_rw(column, first, 5 + 12 * beat, 12, 0, random_samples());
          1: push_rw(column, first, 3 + 6 * beat, 6, 0, random_samples(), 1);
          2: push_rw(column, (beat % 2 == 0) ? first : second, 12 * (beat / 2), 12, 0, random_samples());
          default: push_rw(column, first, 4 * beat, 4, 0, random_samples(), 1);
        endcase
      end
      push_rw(column, first, 0, 0, 1, '0);
      for (int index = 0; index < MIXED_READS; index++) begin
        if (buffer == 0) push_cdef(column, random_range(0, 3), random_range(0, 1535));
        else push_lr(column, random_range(0, 7), random_range(0, 1535));
      end
    endfunction

    // Beats of one sample add in turn to three words of one row, so three entries stay partly
    // written and fewer than two are free, while reads of another row of the same buffer are
    // offered every cycle. No entry is complete and none waits for a fill, so the port may never
    // be held. The case fails when the port is held every second cycle while fewer than two
    // entries are free, whether or not a complete entry waits for its bank.
    static function void partial_words(int column, int buffer, longint start);
      int words [3];
      int code;
      words = '{30, 45, 61};
      code = (buffer == 0) ? 1 : 5;
      for (int beat = 0; beat < PARTIAL_BEATS; beat++) begin
        push_rw(column, code, 12 * words[beat % 3] + beat / 3, 1, 0, random_samples(), 0,
                (beat == 0) ? start : 0);
      end
      for (int index = 0; index < PARTIAL_READS; index++) begin
        push_row_read(column, (buffer == 0) ? 2 : 10, random_range(0, 1535), 0,
                      (index == 0) ? start + PARTIAL_READ_DELAY : 0);
      end
      push_rw(column, code, 0, 0, 1, '0);
    endfunction

    static task test_pixel();
      int beats [COLUMNS];
      string buffer_name [2];
      int port;
      longint first;
      longint last;
      configure(4'hF, 1536, 1535, 1001, 1284);
      set_rsp_ready(100);

      // EVERY ROW FILLED, ONE BEAT A CYCLE WITH NO READ
      burst_start();
      for (int column = 0; column < COLUMNS; column++) begin
        beats[column] = 0;
        for (int code = 0; code < PIXEL_ROWS; code++) begin
          fill_row(column, code);
          beats[column] += (limit_of(column, code) + 11) / 12;
        end
      end
      wait_idle();
      for (int column = 0; column < COLUMNS; column++) begin
        check_burst(column, RW, beats[column], "row beats offered every cycle with no read");
      end

      // READS OFFERED EVERY CYCLE
      wait_cycles(40);
      burst_start();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int index = 0; index < 96; index++) begin
          push_cdef(column, random_range(0, 3), random_range(0, 1535));
          push_lr(column, random_range(0, 7), random_range(0, 1535));
        end
      end
      wait_idle();
      for (int column = 0; column < COLUMNS; column++) begin
        check_burst(column, CDEF, 96, "CDEF reads offered every cycle");
        check_burst(column, LR, 96, "restoration reads offered every cycle");
      end

      // REWRITE WITH FEWER ONES ON BOTH BANKS OF BOTH BUFFERS
      for (int column = 0; column < COLUMNS; column++) begin
        for (int code = 1; code < PIXEL_ROWS; code += 6) begin
          push_rw(column, code, 120, 12, 0, same_samples(10'h3FF));
          push_rw(column, code, 132, 12, 1, same_samples(10'h3FF));
        end
      end
      settle_quiet();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int code = 1; code < PIXEL_ROWS; code += 6) begin
          push_row_read(column, code, 120);
          push_row_read(column, code, 132);
          push_rw(column, code, 120, 12, 0, {6{10'h2AA, 10'h155}}, 4);
          push_rw(column, code, 132, 12, 1, {6{10'h155, 10'h2AA}});
        end
      end
      settle_quiet();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int code = 1; code < PIXEL_ROWS; code += 6) begin
          push_row_read(column, code, 120);
          push_row_read(column, code, 132);
          push_row_read(column, code, 126);
          push_rw(column, code, 124, 3, 1, same_samples(10'h000), 4);
          push_rw(column, code, 137, 3, 1, same_samples(10'h100), 0);
        end
      end
      settle_quiet();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int code = 1; code < PIXEL_ROWS; code += 6) begin
          push_row_read(column, code, 120);
          push_row_read(column, code, 132);
        end
      end
      wait_idle();

      // FULL RESPONSE BUFFERS
      for (int column = 0; column < COLUMNS; column++) begin
        rsp_ready_percent[column][CDEF] = 0;
        rsp_ready_percent[column][LR] = 0;
        for (int index = 0; index < 10; index++) begin
          push_cdef(column, index % 4, 100 * index);
          push_lr(column, index % 8, 100 * index);
        end
      end
      wait_cycles(40);
      for (int column = 0; column < COLUMNS; column++) begin
        if (expected[column][CDEF].size() != READ_RESPONSES || expected[column][LR].size() != READ_RESPONSES) begin
          fail($sformatf("column %0d holds %0d CDEF and %0d restoration reads with the response ready low, expected %0d",
                         column, expected[column][CDEF].size(), expected[column][LR].size(), READ_RESPONSES));
        end
      end
      set_rsp_ready(100);
      wait_idle();

      // RANDOM TRAFFIC WITH BACK-PRESSURE
      for (int column = 0; column < COLUMNS; column++) begin
        rsp_ready_percent[column][CDEF] = random_range(50, 100);
        rsp_ready_percent[column][LR] = random_range(50, 100);
        random_pixel(column, 2400);
      end
      wait_idle();
      set_rsp_ready(100);

      // EVERY ROW READ BACK FROM THE SRAMS
      settle_quiet();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int code = 0; code < PIXEL_ROWS; code++) begin
          readback_row(column, code, 60 + column);
        end
      end
      wait_idle();
      check_errors("errors of the random pixel traffic");

      // SUSTAINED BEATS
      // A row that starts inside a word first has that word read, merged and written, so the rate
      // is taken from a later beat of each pattern on.
      buffer_name = '{"CDEF", "stripe"};
      for (int round = 0; round < 2; round++) begin
        for (int pattern = 0; pattern < 7; pattern++) begin
          wait_idle();
          wait_cycles(20);
          burst_start();
          clear_probes();
          for (int column = 0; column < COLUMNS; column++) begin
            sustained_beats(column, (column + round) % 2, pattern);
          end
          wait_idle();
          for (int column = 0; column < COLUMNS; column++) begin
            if (burst_last[column][RW] - probe_cycle[probe_write(column)] != SUSTAINED_BEATS - SUSTAINED_START - 1) begin
              fail($sformatf("column %0d beat pattern %0d on the %s buffer: the last %0d beats offered every cycle took %0d cycles",
                             column, pattern, buffer_name[(column + round) % 2],
                             SUSTAINED_BEATS - SUSTAINED_START,
                             burst_last[column][RW] - probe_cycle[probe_write(column)] + 1));
            end
          end
        end
      end

      // READS BESIDE PARTLY WRITTEN WORDS
      // Beats every cycle never fill a word, and reads must then be taken in the cycle they are
      // first offered, from the first read on.
      for (int round = 0; round < 2; round++) begin
        wait_idle();
        wait_cycles(20);
        burst_start();
        first = cycle + 10;
        for (int column = 0; column < COLUMNS; column++) begin
          partial_words(column, (column + round) % 2, first);
        end
        wait_idle();
        for (int column = 0; column < COLUMNS; column++) begin
          port = ((column + round) % 2 == 0) ? CDEF : LR;
          check_burst(column, port, PARTIAL_READS,
                      $sformatf("%s reads offered every cycle beside three partly written words",
                                buffer_name[(column + round) % 2]));
          if (burst_first[column][port] != first + PARTIAL_READ_DELAY) begin
            fail($sformatf("column %0d %s read offered in cycle %0d beside three partly written words was accepted in cycle %0d",
                           column, buffer_name[(column + round) % 2], first + PARTIAL_READ_DELAY,
                           burst_first[column][port]));
          end
        end
      end

      // READS AND WRITES TOGETHER
      for (int round = 0; round < 2; round++) begin
        for (int pattern = 0; pattern < 4; pattern++) begin
          wait_idle();
          wait_cycles(20);
          burst_start();
          for (int column = 0; column < COLUMNS; column++) begin
            mixed_traffic(column, (column + round) % 2, pattern);
          end
          wait_idle();
          for (int column = 0; column < COLUMNS; column++) begin
            port = ((column + round) % 2 == 0) ? CDEF : LR;
            first = (burst_first[column][RW] < burst_first[column][port]) ? burst_first[column][RW] : burst_first[column][port];
            last = (burst_last[column][RW] > burst_last[column][port]) ? burst_last[column][RW] : burst_last[column][port];
            if (last - first + 1 > burst_count[column][RW] + burst_count[column][port]) begin
              fail($sformatf("column %0d traffic pattern %0d on the %s buffer: %0d accesses took %0d cycles",
                             column, pattern, buffer_name[(column + round) % 2],
                             burst_count[column][RW] + burst_count[column][port], last - first + 1));
            end
          end
        end
      end

      settle_quiet();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int code = 0; code < 10; code++) begin
          readback_row(column, code, 96 + 12 * column + code);
        end
      end
      wait_idle();
    endtask

    // SEAMS
    static function int seam_writer_code(int id);
      return (id % 2 == 0) ? 13 : 12;
    endfunction

    static function int seam_reader(int id);
      return (id % 2 == 0) ? id / 2 + 1 : id / 2;
    endfunction

    static function int seam_reader_code(int id);
      return (id % 2 == 0) ? 8 : 9;
    endfunction

    // Rows on all six seam SRAMs, pushed row by row into every queue so that the in-order ports
    // cannot wait on each other in a circle. Each SRAM gets its own pacing per row: writer ahead,
    // reader ahead, or both at random. Pixel reads go to the CDEF port only: a restoration row read
    // can wait for a beat behind a held seam write and then holds the seam reads that would release
    // the neighbour's write, which two neighbours can do to each other.
    static function void seam_rows(int first_row, int rows, bit with_pixels);
      int words [24];
      int count;
      int reads;
      int writer_gap;
      int reader_gap;
      int profile;
      int writer;
      int reader;
      logic [59:0] data;
      for (int row = first_row; row < first_row + rows; row++) begin
        for (int id = 0; id < SEAMS; id++) begin
          writer = seam_writer(id);
          reader = seam_reader(id);
          if (!cfg_enables[writer] || !cfg_enables[reader]) continue;
          profile = $urandom % 3;
          writer_gap = (profile == 0) ? 2 : (profile == 1) ? 30 : 10;
          reader_gap = (profile == 0) ? 30 : (profile == 1) ? 2 : 10;
          count = random_range(1, 16);
          for (int index = 0; index < count; index++) begin
            words[index] = random_range(0, 23);
          end
          if (row < 2) begin
            words[0] = 100;
          end
          for (int index = 0; index < count; index++) begin
            data = (words[index] == 100) ? ((row == 0) ? '1 : {15{4'h5}}) : random_seam_word();
            push_seam_write(writer, seam_writer_code(id), words[index], data, index == count - 1,
                            random_range(0, writer_gap));
            if (with_pixels && ($urandom % 4) == 0) begin
              push_rw(writer, random_range(0, 11), random_range(0, 1500), 12, 0, random_samples(), 0);
            end
          end
          reads = random_range(1, 12);
          for (int index = 0; index < reads; index++) begin
            push_seam_read(reader, seam_reader_code(id),
                           (($urandom % 5) == 0) ? random_range(0, 127) : words[random_range(0, count - 1)],
                           index == reads - 1, (index == 0) ? 0 : random_range(0, reader_gap));
            if (with_pixels && ($urandom % 4) == 0) begin
              push_cdef(reader, random_range(0, 3), random_range(0, 1535), 0);
            end
          end
        end
      end
    endfunction

    static task test_seam();
      int writer;
      int reader;
      configure(4'hF, 1536, 1536, 1536, 1536);
      set_rsp_ready(100);
      for (int column = 0; column < COLUMNS; column++) begin
        for (int code = 0; code < PIXEL_ROWS; code += 4) begin
          fill_row(column, code);
          fill_row(column, code + 1);
        end
      end
      wait_idle();

      // BOTH NEIGHBOURS AT RANDOM RELATIVE DELAYS
      seam_rows(0, 10, 1);
      wait_idle();

      // OPEN SIDES: LATENCY
      for (int id = 0; id < SEAMS; id++) begin
        push_seam_write(seam_writer(id), seam_writer_code(id), 3, random_seam_word(), 1);
      end
      wait_idle();
      wait_cycles(40);
      for (int id = 0; id < SEAMS; id++) begin
        push_seam_read(seam_reader(id), seam_reader_code(id), 3, 0, 0);
        push_seam_read(seam_reader(id), seam_reader_code(id), 3, 1, 20);
      end
      wait_idle();

      // MISSING NEIGHBOURS
      for (int index = 0; index < 10; index++) begin
        push_seam_write(0, 12, index, random_seam_word(), index % 3 == 2, random_range(0, 2));
        push_seam_read(0, 8, index, index % 3 == 2, random_range(0, 2));
        push_seam_write(3, 13, index, random_seam_word(), index % 3 == 2, random_range(0, 2));
        push_seam_read(3, 9, index, index % 3 == 2, random_range(0, 2));
      end
      for (int index = 0; index < 10; index++) begin
        push_rw(0, 5, 12 * index, 12, index == 9, random_samples());
        push_lr(0, 1, 12 * index);
        push_rw(3, 5, 12 * index, 12, index == 9, random_samples());
        push_lr(3, 1, 12 * index);
      end
      wait_idle();
      check_errors("seam accesses towards missing neighbours");

      // DISABLED NEIGHBOURS
      configure(4'h3, 1536, 1536, 1536, 1536);
      frame_start();
      seam_rows(0, 3, 0);
      for (int index = 0; index < 9; index++) begin
        push_seam_write(1, 13, index, random_seam_word(), index % 3 == 2, random_range(0, 3));
        push_seam_read(1, 9, index, index % 3 == 2, random_range(0, 3));
      end
      wait_idle();
      check_errors("seam accesses towards a disabled east neighbour");
      configure(4'h9, 1536, 1536, 1536, 1536);
      frame_start();
      for (int index = 0; index < 6; index++) begin
        push_seam_write(0, 13, index, random_seam_word(), index % 3 == 2, random_range(0, 3));
        push_seam_read(0, 9, index, index % 3 == 2, random_range(0, 3));
        push_seam_write(3, 12, index, random_seam_word(), index % 3 == 2, random_range(0, 3));
        push_seam_read(3, 8, index, index % 3 == 2, random_range(0, 3));
      end
      wait_idle();
      check_errors("seam accesses towards disabled neighbours");

      // FRAME START CLEARS THE SEAM ROW STATE
      configure(4'hF, 1536, 1536, 1536, 1536);
      frame_start();
      for (int id = 0; id < SEAMS; id++) begin
        writer = seam_writer(id);
        push_seam_write(writer, seam_writer_code(id), 30, random_seam_word(), 0);
        push_seam_write(writer, seam_writer_code(id), 31, random_seam_word(), 1);
      end
      wait_idle();
      frame_start();
      for (int id = 0; id < SEAMS; id++) begin
        writer = seam_writer(id);
        reader = seam_reader(id);
        push_seam_read(reader, seam_reader_code(id), 30, 0, 0);
        push_seam_read(reader, seam_reader_code(id), 31, 1, 0);
        push_seam_write(writer, seam_writer_code(id), 30, random_seam_word(), 0, 60);
        push_seam_write(writer, seam_writer_code(id), 31, random_seam_word(), 1);
      end
      wait_idle();
      frame_start();
      for (int id = 0; id < SEAMS; id++) begin
        writer = seam_writer(id);
        reader = seam_reader(id);
        push_seam_write(writer, seam_writer_code(id), 40, random_seam_word(), 1);
        push_seam_read(reader, seam_reader_code(id), 40, 0, 30);
      end
      wait_idle();
      frame_start();
      for (int id = 0; id < SEAMS; id++) begin
        writer = seam_writer(id);
        reader = seam_reader(id);
        push_seam_write(writer, seam_writer_code(id), 40, random_seam_word(), 1, 30);
        push_seam_read(reader, seam_reader_code(id), 40, 1, 0);
      end
      wait_idle();
      check_errors("no seam errors after frame start");
    endtask

    // Waits until every queued transfer is accepted and answered, and stops the run if that takes
    // longer than limit cycles.
    static task wait_done(int limit, string what);
      int waited;
      waited = 0;
      while (!all_idle() && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (!all_idle()) begin
        fail($sformatf("%s: transfers still pending %0d cycles after they were offered", what, limit));
        show_state();
        finish_bench();
      end
    endtask

    // SEAM READS AHEAD OF STRIPE TRAFFIC IN TWO NEIGHBOURS
    // Columns 0 and 1 each have a seam read of the other's row ahead of a stripe read, and a
    // stripe beat ahead of the seam word that the other waits for. Columns 2 and 3 are off, so
    // the west side of column 0 and the east side of column 1 have no neighbour. Each port offers
    // its next transfer once the one before is accepted, and every transfer must complete.
    static task test_seam_deadlock();
      longint start;
      int toward;
      int away;
      configure(4'h3, 1536, 1536, 1536, 1536);
      set_rsp_ready(100);
      frame_start();
      for (int column = 0; column < 2; column++) begin
        push_rw(column, 4, 0, 12, 1, random_samples());
      end
      wait_idle();
      wait_cycles(20);

      start = cycle + 4;
      for (int column = 0; column < 2; column++) begin
        toward = (column == 0) ? 9 : 8;
        away = (column == 0) ? 8 : 9;
        push_lr(column, toward, 0, 1, 0, start);
        push_lr(column, 0, 0, 0, 0, start + 1);
        push_lr(column, away, 0, 1, 0, start + 2);
        push_rw(column, 4, 0, 12, 0, random_samples(), 0, start + 6);
        push_rw(column, toward + 4, 0, 0, 1, {60'b0, random_seam_word()}, 0, start + 7);
        push_rw(column, away + 4, 0, 0, 1, {60'b0, random_seam_word()}, 0, start + 8);
      end
      wait_done(DEADLOCK_LIMIT, "seam reads ahead of stripe traffic in columns 0 and 1");
      wait_cycles(4);
      check_errors("seam accesses towards the missing sides of columns 0 and 1");
    endtask

    // SEAM ROWS UNDER THE USAGE RULES
    // Kinds 0 to 2 are stripe transfers, west seam transfers and east seam transfers.
    static function void mix_kinds(int counts [3], ref int order [$]);
      int left;
      int pick;
      int kind;
      left = counts[0] + counts[1] + counts[2];
      while (left != 0) begin
        pick = $urandom % left;
        kind = (pick < counts[0]) ? 0 : (pick < counts[0] + counts[1]) ? 1 : 2;
        order.push_back(kind);
        counts[kind]--;
        left--;
      end
    endfunction

    static function void block_kinds(int counts [3], int first, int second, int third, ref int order [$]);
      int kinds [3];
      kinds = '{first, second, third};
      foreach (kinds[block]) begin
        for (int index = 0; index < counts[kinds[block]]; index++) order.push_back(kinds[block]);
      end
    endfunction

    static function int row_end_probe(int column, int row);
      return ROW_PROBE_BASE + 2 * (SEAM_FRAME_ROWS * column + row);
    endfunction

    static function int row_start_probe(int column, int row);
      return row_end_probe(column, row) + 1;
    endfunction

    // One superblock row of a tile engine that keeps only the written rules. The row write port
    // carries stripe beats and the seam words of both sides, the restoration port stripe reads and
    // the seam reads of both sides, each side with exactly one last mark. The first seam word of
    // the row waits until the last seam read of the row before has been accepted.
    static function void engine_row(int column, int row, longint start);
      int counts [3];
      int order [$];
      int final_of [3];
      int kind;
      int first_side;
      int second_side;
      int first_write;
      int first_read;
      int last_read;
      bit writes_mixed;
      bit beats_ahead;
      bit seam_read_ahead;
      request_t request;

      // Half the rows take the order that deadlocked two neighbours: a seam read of one side
      // ahead of the stripe reads, and the stripe beats ahead of the seam words, offered a few
      // cycles after that seam read was accepted, so that a stripe read can come between.
      case ($urandom % 4)
        0: {writes_mixed, beats_ahead, seam_read_ahead} = 3'b100;
        1: {writes_mixed, beats_ahead, seam_read_ahead} = 3'b010;
        default: {writes_mixed, beats_ahead, seam_read_ahead} = 3'b001;
      endcase
      first_side = random_range(1, 2);
      second_side = 3 - first_side;

      // ROW WRITE PORT
      counts[0] = beats_ahead ? random_range(2, 4) : random_range(seam_read_ahead, 3);
      counts[1] = random_range(1, 4);
      counts[2] = random_range(1, 4);
      order.delete();
      if (writes_mixed) mix_kinds(counts, order);
      else block_kinds(counts, 0, first_side, second_side, order);
      foreach (order[index]) begin
        final_of[order[index]] = index;
      end
      first_write = -1;
      foreach (order[index]) begin
        kind = order[index];
        if (kind == 0) begin
          push_rw(column, random_range(4, 11), random_range(0, 1535), random_range(1, 12), ($urandom % 8) == 0,
                  random_samples(), random_range(0, 3), start);
          if (seam_read_ahead && index == 0) begin
            chain_last(column, RW, row_start_probe(column, row), random_range(2, 8));
          end
        end else begin
          if (first_write < 0) first_write = queue[column][RW].size();
          push_seam_write(column, 11 + kind, random_range(0, 23), random_seam_word(), index == final_of[kind],
                          random_range(0, 3));
        end
      end
      if (row > 0) begin
        request = queue[column][RW][first_write];
        request.wait_probe = 8'(row_end_probe(column, row - 1));
        queue[column][RW][first_write] = request;
      end

      // RESTORATION READ PORT
      counts[0] = random_range(seam_read_ahead, 3);
      counts[1] = random_range(1, 4);
      counts[2] = random_range(1, 4);
      order.delete();
      if (seam_read_ahead) block_kinds(counts, first_side, 0, second_side, order);
      else mix_kinds(counts, order);
      foreach (order[index]) begin
        final_of[order[index]] = index;
      end
      first_read = -1;
      last_read = -1;
      foreach (order[index]) begin
        kind = order[index];
        if (kind == 0) begin
          push_lr(column, random_range(0, 7), random_range(0, 1535), 0, random_range(0, 3), start);
        end else begin
          if (first_read < 0) first_read = queue[column][LR].size();
          last_read = queue[column][LR].size();
          push_seam_read(column, 7 + kind, random_range(0, 23), index == final_of[kind], random_range(0, 3));
        end
      end
      request = queue[column][LR][first_read];
      request.probe = 8'(row_start_probe(column, row));
      queue[column][LR][first_read] = request;
      request = queue[column][LR][last_read];
      request.probe = 8'(row_end_probe(column, row));
      queue[column][LR][last_read] = request;
    endfunction

    static task test_seam_random();
      longint start;
      configure(4'hF, 1536, 1536, 1536, 1536);
      for (int column = 0; column < COLUMNS; column++) begin
        for (int code = 4; code < PIXEL_ROWS; code++) begin
          fill_row(column, code);
        end
      end
      wait_idle();

      for (int frame = 0; frame < SEAM_FRAMES; frame++) begin
        frame_start();
        clear_probes();
        for (int column = 0; column < COLUMNS; column++) begin
          for (int port = 0; port < PORTS; port++) begin
            rsp_ready_percent[column][port] = (frame % 2 == 0) ? 100 : random_range(50, 100);
          end
        end
        for (int column = 0; column < COLUMNS; column++) begin
          start = cycle + 4 + random_range(0, 30);
          for (int row = 0; row < SEAM_FRAME_ROWS; row++) begin
            engine_row(column, row, start);
          end
        end
        wait_done(SEAM_FRAME_LIMIT, $sformatf("seam frame %0d under the usage rules", frame));
        wait_cycles(4);
        check_errors($sformatf("seam accesses towards the missing sides in frame %0d", frame));
      end
      set_rsp_ready(100);
    endtask

    // SEQUENCER
    static function void sequencer_rows(int column, int rows, int first_gap, int most_requests, int gap_limit);
      int requests;
      for (int row = 0; row < rows; row++) begin
        requests = random_range(1, most_requests);
        for (int index = 0; index < requests; index++) begin
          push_ctx(column, ($urandom % 2) == 0, ($urandom % 4) == 0, random_range(0, 3), 8'($urandom), random_fields(),
                   0, index == requests - 1, (row == 0 && index == 0) ? first_gap : random_range(0, gap_limit));
        end
      end
    endfunction

    static task test_seq();
      int delays [COLUMNS];
      configure(4'hF, 1536, 1536, 1536, 1536);
      set_rsp_ready(100);
      frame_start();

      // NEXT-ROW REQUESTS OFFERED EVERY CYCLE WHILE A NEIGHBOUR IS BEHIND
      delays = '{0, 150, 50, 300};
      for (int column = 0; column < COLUMNS; column++) begin
        for (int index = 0; index < 3; index++) begin
          push_ctx(column, 0, 0, index, 8'h00, '0, 0, index == 2, (index == 0) ? delays[column] : 0);
        end
        for (int index = 0; index < 30; index++) begin
          push_ctx(column, index % 2, 0, index, 8'hFF, random_fields(), 0, index == 29, 0);
        end
        for (int index = 0; index < 5; index++) begin
          push_ctx(column, 0, 1, index % 4, 8'h00, '0, 0, index == 4, 0);
        end
      end
      wait_idle();
      check_rows("superblock rows with one column behind");

      // RANDOM RELATIVE DELAYS
      for (int column = 0; column < COLUMNS; column++) begin
        sequencer_rows(column, 6, random_range(0, 100), 25, (($urandom % 2) == 0) ? 0 : 20);
      end
      wait_idle();
      check_rows("superblock rows at random relative delays");

      // A DISABLED COLUMN TAKES NO PART
      configure(4'hB, 1536, 1536, 1536, 1536);
      sequencer_rows(3, 6, 0, 2, 0);
      sequencer_rows(0, 3, 0, 10, 20);
      sequencer_rows(1, 3, 100, 10, 0);
      wait_idle();
      check_rows("superblock rows with column 2 disabled");

      // A NEIGHBOUR ENABLED LATER IS COMPARED FROM THEN ON
      configure(4'h1, 1536, 1536, 1536, 1536);
      frame_start();
      sequencer_rows(0, 3, 0, 3, 0);
      wait_idle();
      configure(4'h3, 1536, 1536, 1536, 1536);
      push_ctx(0, 0, 0, 0, 8'h00, '0, 0, 1, 0);
      for (int index = 0; index < 10; index++) begin
        push_ctx(0, 0, 0, index, 8'h00, '0, 0, 0, 0);
      end
      sequencer_rows(1, 4, 100, 4, 5);
      wait_idle();
      check_rows("superblock rows after column 1 was enabled");

      // FRAME START ENDS THE WAIT
      configure(4'hF, 1536, 1536, 1536, 1536);
      frame_start();
      push_ctx(0, 0, 0, 0, 8'h00, '0, 0, 1, 0);
      for (int index = 0; index < 5; index++) begin
        push_ctx(0, 0, 0, index, 8'h00, '0, 0, 0, 0);
      end
      wait_cycles(150);
      if (queue[0][CTX].size() != 5) begin
        fail($sformatf("column 0 accepted %0d requests of its next row with column 1 still in row 0",
                       5 - queue[0][CTX].size()));
      end
      apb_write(REG_FRAME, 32'h1);
      model_frame_start();
      wait_settled("frame start with column 0 waiting");
      wait_idle();
      check_rows("superblock rows after a frame start ended the wait");
      check_errors("no errors in the sequencer cases");
    endtask

    // ERRORS AND LIMITS
    static task test_errors();
      int limit;
      int positions [10];
      configure(4'hF, 1536, 1535, 1001, 1000);
      set_rsp_ready(100);

      // KNOWN SAMPLES AT BOTH ENDS OF EVERY ROW
      for (int column = 0; column < COLUMNS; column++) begin
        for (int code = 0; code < PIXEL_ROWS; code++) begin
          limit = limit_of(column, code);
          push_rw(column, code, 0, 12, 0, random_samples());
          push_rw(column, code, 12, 12, 0, random_samples());
          push_rw(column, code, limit - 24, 12, 0, random_samples());
          push_rw(column, code, limit - 12, 12, 1, random_samples());
        end
      end
      settle_quiet();
      check_errors("no errors from writes inside the rows");

      // THE ROW END AND PAST THE WIDTH, ONE LOGICAL ROW AT A TIME
      for (int code = 0; code < PIXEL_ROWS; code++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          limit = limit_of(column, code);
          push_rw(column, code, limit - 6, 12, 0, random_samples());
          push_rw(column, code, limit, 12, 0, random_samples());
          push_rw(column, code, limit + 7, 5, 0, random_samples());
          push_rw(column, code, 1530, 12, 0, random_samples());
          push_rw(column, code, 2040, 12, 0, random_samples());
          push_rw(column, code, 2047, 12, 1, random_samples());
        end
        wait_idle();
        check_errors($sformatf("width errors of row code %0d", code));
        frame_start();
        check_errors("errors cleared by frame start");
      end
      positions = '{0, 12, 24, 1000, 1001, 1500, 1524, 1530, 2040, 2047};
      for (int column = 0; column < COLUMNS; column++) begin
        for (int code = 0; code < PIXEL_ROWS; code++) begin
          limit = limit_of(column, code);
          push_row_read(column, code, limit - 24);
          push_row_read(column, code, limit - 12);
          push_row_read(column, code, limit - 6);
          push_row_read(column, code, limit);
          foreach (positions[index]) begin
            push_row_read(column, code, positions[index]);
          end
        end
      end
      settle_quiet();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int code = 0; code < PIXEL_ROWS; code++) begin
          limit = limit_of(column, code);
          push_row_read(column, code, 0);
          push_row_read(column, code, 12);
          push_row_read(column, code, limit - 24);
          push_row_read(column, code, limit - 12);
          push_row_read(column, code, limit - 1);
        end
      end
      wait_idle();
      check_errors("reads past the width raise no error");

      // ODD WIDTHS: THE LAST CR SAMPLE IS KEPT
      for (int column = 1; column <= 2; column++) begin
        limit = cfg_width[column];
        push_rw(column, 3, limit - 11, 12, 0, random_samples());
        push_rw(column, 9, limit - 11, 12, 1, random_samples());
      end
      wait_idle();
      check_errors("chroma beats that end at the rounded-up width");
      for (int column = 1; column <= 2; column++) begin
        limit = cfg_width[column];
        push_row_read(column, 3, limit - 11);
        push_row_read(column, 9, limit - 11);
        push_rw(column, 1, limit - 11, 12, 0, random_samples());
        push_rw(column, 5, limit - 11, 12, 1, random_samples(), 4);
      end
      wait_idle();
      for (int column = 1; column <= 2; column++) begin
        limit = cfg_width[column];
        push_row_read(column, 1, limit - 11);
        push_row_read(column, 5, limit - 11);
        push_row_read(column, 3, limit - 11);
        push_row_read(column, 9, limit - 11);
      end
      wait_idle();
      check_errors("a luma beat past an odd width");
      frame_start();

      // ILLEGAL ROW CODES AND COUNTS
      for (int column = 0; column < COLUMNS; column++) begin
        push_rw(column, 14, 0, 12, 0, random_samples());
        push_rw(column, 15, 12, 12, 1, random_samples());
        for (int code = 0; code < PIXEL_ROWS; code++) begin
          push_rw(column, code, 0, 13 + code % 3, code % 2, random_samples());
        end
        push_rw(column, 13, 5, 15, 1, random_samples());
        for (int code = 10; code < 16; code++) begin
          push_lr(column, code, random_range(0, 2047));
        end
      end
      wait_idle();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int code = 0; code < PIXEL_ROWS; code++) begin
          push_row_read(column, code, 0);
        end
      end
      wait_idle();
      check_errors("illegal row codes and counts");
      frame_start();

      // LEFT-CONTEXT ADDRESS ERRORS AND COUNT-0 FLUSHES
      for (int column = 0; column < COLUMNS; column++) begin
        push_ctx(column, 1, 1, 4 * (column + 1) + 1, 8'hFF, random_fields(), 1, 0);
        push_ctx(column, 0, 1, 1, 8'h00, '0);
        push_ctx(column, 0, 1, 60 + column % 4, 8'h00, '0);
        push_rw(column, 6, 5, 0, 1, random_samples());
      end
      wait_idle();
      check_errors("left-context address errors");
      frame_start();
      check_errors("errors cleared by frame start");
    endtask

    // TRAFFIC FOR THE RESET RUNS
    static function void reset_traffic(int count, bit row_ends);
      for (int column = 0; column < COLUMNS; column++) begin
        if (!cfg_enables[column]) begin
          push_ctx(column, 0, 0, 0, 8'h00, '0);
          push_rw(column, 0, 0, 12, 1, random_samples());
          push_cdef(column, 0, 0);
          push_lr(column, 0, 0);
          continue;
        end
        random_ctx(column, count, row_ends ? 4 : 0);
        for (int index = 0; index < count; index++) begin
          case ($urandom % 3)
            0: push_rw(column, random_range(0, 11), random_range(0, 1500), random_range(0, 12), ($urandom % 8) == 0,
                       random_samples(), random_range(0, 2));
            1: push_cdef(column, random_range(0, 3), random_range(0, 1535), random_range(0, 2));
            default: push_lr(column, random_range(0, 7), random_range(0, 1535), 0, random_range(0, 2));
          endcase
        end
      end
    endfunction

    // A reset in mid-traffic clears every row count, and the row ends still queued differ from column
    // to column. Extra row ends even them out, so that no column waits at the end for a neighbour
    // with nothing left to send.
    static function void balance_rows();
      int final_rows [COLUMNS];
      int most;
      request_t request;
      most = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        final_rows[column] = rows_done[column];
        for (int index = 0; index < queue[column][CTX].size(); index++) begin
          request = queue[column][CTX][index];
          if (request.sbrow_end) final_rows[column]++;
        end
        if (cfg_enables[column] && final_rows[column] > most) most = final_rows[column];
      end
      for (int column = 0; column < COLUMNS; column++) begin
        if (!cfg_enables[column]) continue;
        for (int row = final_rows[column]; row < most; row++) begin
          push_ctx(column, 0, 0, row % 64, 8'h00, '0, 0, 1);
        end
      end
    endfunction

    static function void readback_all(int step);
      for (int column = 0; column < COLUMNS; column++) begin
        if (!cfg_enables[column]) continue;
        for (int code = 0; code < PIXEL_ROWS; code++) begin
          readback_row(column, code, step);
        end
        for (int word = 0; word < 64; word++) begin
          push_ctx(column, 0, 0, word, 8'h00, '0);
        end
      end
    endfunction

    static task check_readback_registers();
      apb_expect(REG_CTRL, {28'b0, cfg_enables}, 32'hF);
      for (int column = 0; column < COLUMNS; column++) begin
        apb_expect(REG_WIDTH0 + 12'(4 * column), 32'(cfg_width[column]), 32'h7FF);
      end
      apb_expect(REG_STATUS, 32'h1, 32'h3);
    endtask

    static task prefill_for_reset();
      for (int column = 0; column < COLUMNS; column++) begin
        if (!cfg_enables[column]) continue;
        for (int code = 0; code < PIXEL_ROWS; code++) begin
          fill_row(column, code);
        end
        for (int word = 0; word < 64; word++) begin
          push_ctx(column, 1, 0, word, 8'hFF, random_fields());
        end
        push_ctx(column, 1, 1, 0, 8'hFF, random_fields(), 1, 0);
        push_ctx(column, 1, 1, 1, 8'hFF, random_fields(), 0, 0);
        push_rw(column, 14, 0, 12, 0, random_samples());
        push_ctx(column, 0, 1, 5, 8'h00, '0);
      end
      wait_idle();
    endtask

    // CORE RESET ALONE
    static task test_reset_core();
      configure(4'h7, 1536, 1200, 1001, 1536);
      set_rsp_ready(100);
      prefill_for_reset();
      for (int column = 0; column < 3; column++) begin
        push_ctx(column, 0, 0, 0, 8'h00, '0, 0, 1);
      end
      push_seam_write(0, 13, 10, random_seam_word(), 0);
      push_seam_write(0, 13, 11, random_seam_word(), 1);
      push_seam_write(1, 12, 10, random_seam_word(), 1);
      settle_quiet();
      check_rows("rows before the core reset");
      check_errors("errors before the core reset");

      for (int iteration = 0; iteration < 3; iteration++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          rsp_ready_percent[column][CTX] = (iteration == 1) ? 70 : 100;
          rsp_ready_percent[column][CDEF] = (iteration == 1) ? 70 : 100;
        end
        reset_traffic(600, 1);
        wait_cycles(random_range(100, 400));
        core_reset_pulse((iteration == 0) ? CORE_RESET_LENGTH : random_range(CORE_RESET_LENGTH, 30), 0.1 + 0.8 * real'($urandom % 100) / 100.0);
        recover_core_reset("configuration sent again after the core reset");
        balance_rows();
        wait_idle();
        set_rsp_ready(100);
        check_readback_registers();
        check_rows("rows counted since the core reset");
        check_errors("errors raised since the core reset");
        readback_all(48);
        wait_idle();
        settle_quiet();
      end

      // SEAM STATE IS CLEAR AFTER THE CORE RESET
      core_reset_pulse(CORE_RESET_LENGTH, 0.5);
      recover_core_reset("configuration after the last core reset");
      push_seam_write(0, 13, 10, random_seam_word(), 0, 0);
      push_seam_write(0, 13, 11, random_seam_word(), 1, 40);
      push_seam_read(1, 8, 10, 0);
      push_seam_read(1, 8, 11, 1);
      push_seam_read(0, 9, 10, 1, 0);
      push_seam_write(1, 12, 10, random_seam_word(), 1, 40);
      for (int column = 0; column < 3; column++) begin
        push_ctx(column, 0, 1, 0, 8'h00, '0, 1, 0);
        push_ctx(column, 0, 1, 0, 8'h00, '0, 0, 0);
      end
      wait_idle();
      check_errors("no errors after the last core reset");

      // SEAM READS IN FLIGHT AT A CORE RESET
      // The reads that wait behind the reset find the row state clear and take the row written
      // after it.
      for (int index = 0; index < 12; index++) begin
        push_seam_write(0, 13, 20 + index, random_seam_word(), index == 11);
      end
      wait_idle();
      wait_cycles(20);
      for (int index = 0; index < 12; index++) begin
        push_seam_read(1, 8, 20 + index, index == 11);
      end
      wait_cycles(random_range(1, 6));
      core_reset_pulse(CORE_RESET_LENGTH, 0.1 + 0.8 * real'($urandom % 100) / 100.0);
      recover_core_reset("configuration after a core reset during seam reads");
      for (int index = 0; index < 12; index++) begin
        push_seam_write(0, 13, 20 + index, random_seam_word(), index == 11);
      end
      wait_idle();
      for (int index = 0; index < 12; index++) begin
        push_seam_read(1, 8, 20 + index, index == 11);
      end
      push_seam_write(0, 13, 20, random_seam_word(), 1);
      wait_idle();
      check_errors("no errors after a core reset during seam reads");

      // RESETS IN TEST MODE
      // The synchronizers are bypassed, so each reset acts at the first edge with its pin low.
      configure(4'hF, 1536, 1200, 1001, 1536);
      settle_quiet();
      test_mode_request = 1;
      wait_cycles(4);
      reset_traffic(200, 1);
      wait_cycles(random_range(40, 120));
      core_reset_pulse(CORE_RESET_LENGTH, 0.1 + 0.8 * real'($urandom % 100) / 100.0);
      wait_cycles(20);
      test_mode_request = 0;
      recover_core_reset("configuration after a core reset in test mode");
      balance_rows();
      wait_idle();
      check_readback_registers();
      check_rows("rows counted since the core reset in test mode");
      readback_all(64);
      wait_idle();
      test_mode_request = 1;
      wait_cycles(4);
      apb_reset_pulse(APB_RESET_LENGTH, 0.1 + 0.8 * real'($urandom % 100) / 100.0);
      apb_expect(REG_ID, ID_VALUE);
      apb_expect(REG_CTRL, 32'h0, 32'hF);
      test_mode_request = 0;
      recover_apb_reset("defaults after an APB reset in test mode");
      check_readback_registers();
      configure(4'hF, 1536, 1200, 1001, 1536);
      readback_all(96);
      wait_idle();
      check_errors("errors after the resets in test mode");
      if (!reset_accept_seen) begin
        fail("no first acceptance after a core reset alone was measured");
      end
    endtask

    // APB RESET ALONE
    static task test_reset_apb();
      logic [31:0] data;
      logic [31:0] core_errors;
      logic [31:0] core_rows;
      configure(4'hF, 1536, 1536, 1536, 1536);
      set_rsp_ready(100);
      prefill_for_reset();
      for (int column = 0; column < COLUMNS; column++) begin
        push_ctx(column, 0, 0, 0, 8'h00, '0, 0, 1);
        push_ctx(column, 0, 0, 0, 8'h00, '0, 0, 1);
      end
      wait_idle();
      check_rows("rows before the APB reset");
      check_errors("errors before the APB reset");

      for (int iteration = 0; iteration < 2; iteration++) begin
        core_errors = error_word();
        core_rows = rows_word();
        reset_traffic(500, 0);
        wait_cycles(random_range(100, 300));
        apb_reset_pulse(APB_RESET_LENGTH, 0.1 + 0.8 * real'($urandom % 100) / 100.0);

        // the register file answers in the first cycle after its reset
        apb_expect(REG_ID, ID_VALUE);
        apb_expect(REG_CTRL, 32'h0, 32'hF);
        for (int column = 0; column < COLUMNS; column++) begin
          apb_expect(REG_WIDTH0 + 12'(4 * column), 32'h600, 32'h7FF);
        end
        for (int poll = 0; poll < 4; poll++) begin
          apb_read(REG_ERROR, data);
          if (data != 0 && data != core_errors) begin
            fail($sformatf("ERROR reads %h after the APB reset, the core holds %h", data, core_errors));
          end
          apb_read(REG_ROWS, data);
          if (data != 0 && data != core_rows) begin
            fail($sformatf("ROWS reads %h after the APB reset, the core holds %h", data, core_rows));
          end
        end
        recover_apb_reset("default configuration after the APB reset");

        // transfers in flight finish, then every column stays closed
        for (int waited = 0; waited < 2000 && !responses_done(); waited++) begin
          @(posedge core_clk);
        end
        if (!responses_done()) begin
          fail("reads accepted before the APB reset were not answered");
          show_state();
        end
        wait_cycles(200);
        check_errors("errors kept in the core through the APB reset");
        check_rows("rows kept in the core through the APB reset");
        configure(4'hF, 1536, 1536, 1536, 1536);
        wait_idle();
        readback_all(48);
        wait_idle();
      end

      // DEFAULT WIDTHS AFTER AN APB RESET
      configure(4'hF, 1000, 900, 1001, 700);
      apb_reset_pulse(APB_RESET_LENGTH, 0.3);
      recover_apb_reset("default configuration after the second APB reset");
      config_changing = 1;
      apb_write(REG_CTRL, 32'hF);
      wait_settled("enables written alone");
      adopt_registers();
      wait_cycles(4);
      config_changing = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        push_rw(column, 4, 1104, 12, 0, random_samples());
        push_rw(column, 2, 1200, 12, 1, random_samples());
        push_lr(column, 0, 1104, 0, 8);
        push_cdef(column, 2, 1200, 8);
      end
      wait_idle();

      // FRAME START AFTER AN APB RESET IN MID-FRAME
      frame_start();
      for (int column = 0; column < COLUMNS; column++) begin
        push_ctx(column, 1, 1, 2, 8'hFF, random_fields(), 1, 0);
        push_ctx(column, 1, 1, 3, 8'hFF, random_fields(), 0, 0);
      end
      push_seam_write(0, 13, 50, random_seam_word(), 1);
      push_seam_write(2, 12, 51, random_seam_word(), 1);
      wait_idle();
      apb_reset_pulse(APB_RESET_LENGTH, 0.7);
      recover_apb_reset("default configuration after the third APB reset");
      configure(4'hF, 1536, 1536, 1536, 1536);
      frame_start();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int word = 0; word < 4; word++) begin
          push_ctx(column, 0, 1, word, 8'h00, '0, word == 3, 0);
        end
        for (int word = 0; word < 4; word++) begin
          push_ctx(column, 0, 1, word, 8'h00, '0);
        end
      end
      push_seam_read(1, 8, 50, 1, 0);
      push_seam_write(0, 13, 50, random_seam_word(), 1, 50);
      push_seam_read(1, 9, 51, 1, 0);
      push_seam_write(2, 12, 51, random_seam_word(), 1, 50);
      wait_idle();
      check_errors("no errors in the new frame");
      if (!apb_reset_access_seen) begin
        fail("no first APB access after an APB reset was measured");
      end
    endtask

    // BOTH RESETS AND RESETS DURING TRANSFERS
    static task check_status_values(input logic [31:0] errors_before, input logic [31:0] rows_before, input int reads);
      logic [31:0] data;
      for (int index = 0; index < reads; index++) begin
        apb_read(REG_ERROR, data);
        if (data != errors_before && data != 0 && data != error_word()) begin
          fail($sformatf("ERROR reads %h, neither the value before the reset (%h) nor after it (%h)", data,
                         errors_before, error_word()));
        end
        apb_read(REG_ROWS, data);
        if (data != rows_before && data != 0 && data != rows_word()) begin
          fail($sformatf("ROWS reads %h, neither the value before the reset (%h) nor after it (%h)", data,
                         rows_before, rows_word()));
        end
      end
    endtask

    static task both_resets(input int core_delay_ns, input int apb_delay_ns);
      fork
        begin
          #(core_delay_ns);
          core_reset_pulse(CORE_RESET_LENGTH, 0.1 + 0.8 * real'($urandom % 100) / 100.0);
        end
        begin
          #(apb_delay_ns);
          apb_reset_pulse(APB_RESET_LENGTH, 0.1 + 0.8 * real'($urandom % 100) / 100.0);
        end
      join
    endtask

    static task test_reset_both();
      logic [31:0] errors_before;
      logic [31:0] rows_before;
      logic [31:0] ignored;
      logic slverr;
      int width;
      configure(4'hF, 1536, 1400, 1001, 1536);
      set_rsp_ready(100);
      prefill_for_reset();
      settle_quiet();

      // BOTH RESETS AT THE MINIMUM LENGTH, TOGETHER AND OVERLAPPING
      for (int overlap = 0; overlap < 3; overlap++) begin
        reset_traffic(300, 0);
        wait_cycles(random_range(50, 200));
        case (overlap)
          0: both_resets(0, 0);
          1: both_resets(17, 0);
          default: both_resets(0, 3);
        endcase
        recover_apb_reset("defaults after both resets");
        check_readback_registers();
        wait_cycles(100);
        check_errors("errors after both resets");
        check_rows("rows after both resets");
        configure(4'hF, 1536, 1400, 1001, 1536);
        wait_idle();
        readback_all(64);
        wait_idle();
        settle_quiet();
      end

      // CORE RESET IN EACH CYCLE OF A CONFIGURATION TRANSFER
      configure(4'h7, 1536, 1536, 1536, 1536);
      for (int offset = 0; offset < 48; offset++) begin
        push_rw(0, 14, 0, 12, 0, random_samples());
        for (int column = 0; column < COLUMNS; column++) begin
          if (cfg_enables[column]) push_ctx(column, 0, 0, 1, 8'h00, '0, 0, 1);
        end
        wait_idle();
        check_errors("errors ahead of the core reset");
        check_rows("rows ahead of the core reset");
        errors_before = error_word();
        rows_before = rows_word();
        width = 1001 + 2 * offset;
        config_changing = 1;
        fork
          begin
            apb_write(REG_WIDTH0, 32'(width));
            apb_write(REG_CTRL, (offset % 2 == 0) ? 32'h3 : 32'h7);
          end
          begin
            wait_cycles(offset);
            core_reset_pulse(CORE_RESET_LENGTH, 0.1 + 0.8 * real'($urandom % 100) / 100.0);
          end
        join
        check_status_values(errors_before, rows_before, 6);
        recover_core_reset("configuration after a core reset during a transfer");
        adopt_registers();
        config_changing = 0;
        check_readback_registers();
        push_rw(0, 0, width - 6, 12, 1, random_samples());
        push_cdef(0, 0, width - 12, 10);
        push_cdef(0, 0, width - 6, 0);
        for (int column = 1; column < COLUMNS; column++) begin
          if (cfg_enables[column]) push_ctx(column, 0, 1, 0, 8'h00, '0);
        end
        wait_idle();
        check_errors("width error under the configuration sent after the core reset");
      end

      // APB RESET IN EACH CYCLE OF A CONFIGURATION TRANSFER
      for (int offset = 0; offset < 48; offset++) begin
        configure(4'h5, 1000, 1536, 1536, 1536);
        for (int column = 0; column < COLUMNS; column++) begin
          while (queue[column][CTX].size() < 400) begin
            push_ctx(column, 0, 0, random_range(0, 63), 8'h00, '0);
          end
        end
        wait_cycles(10);
        allowed_patterns = 16'h1 | (16'h1 << 5) | (16'h1 << 10);
        pattern_check = 1;
        config_changing = 1;
        fork
          apb_access(1'b1, REG_CTRL, 32'hA, ignored, slverr);
          begin
            wait_cycles(offset);
            apb_reset_pulse(APB_RESET_LENGTH, 0.1 + 0.8 * real'($urandom % 100) / 100.0);
          end
        join
        recover_apb_reset("defaults after an APB reset during a transfer");
        wait_cycles(60);
        pattern_check = 0;
        check_readback_registers();
        config_changing = 1;
        apb_write(REG_CTRL, 32'h1);
        wait_settled("column 0 enabled alone after the APB reset");
        adopt_registers();
        wait_cycles(4);
        config_changing = 0;
        push_rw(0, 1, 1100, 12, 1, random_samples());
        push_cdef(0, 1, 1100, 8);
      end
      configure(4'hF, 1536, 1536, 1536, 1536);
      wait_idle();

      // BOTH RESETS DURING A TRANSFER
      for (int offset = 0; offset < 16; offset += 2) begin
        config_changing = 1;
        fork
          apb_access(1'b1, REG_CTRL, 32'h6, ignored, slverr);
          begin
            wait_cycles(offset);
            both_resets(0, 0);
          end
        join
        recover_apb_reset("defaults after both resets during a transfer");
        check_readback_registers();
        check_errors("errors after both resets during a transfer");
        configure(4'hF, 1536, 1536, 1536, 1536);
        readback_all(96);
        wait_idle();
      end
    endtask

    // MODEL-GENERATED CASES
    static task run_cases();
      logic [639:0] record;
      int op;
      int column;
      int records;
      logic [31:0] data;
      logic slverr;
      $readmemh("tests/cases/cases.hex", case_records);
      if (case_records[0][3:0] !== 4'(OP_CONFIG)) begin
        fail("tests/cases/cases.hex is missing or does not start with a configuration record");
        return;
      end
      set_rsp_ready(100);
      for (int column = 0; column < COLUMNS; column++) begin
        rsp_ready_percent[column][CDEF] = 85;
        rsp_ready_percent[column][LR] = 85;
      end
      records = 0;
      for (int index = 0; index < CASE_RECORDS; index++) begin
        record = case_records[index];
        op = int'(record[3:0]);
        column = int'(record[5:4]);
        if (op == OP_END) break;
        records++;
        case (op)
          OP_CTX: push_ctx(column, record[42], record[43], int'(record[49:44]), record[57:50], record[351:96],
                           record[58], record[59], int'(record[21:6]), 0, 0, index + 1);
          OP_RW: push_rw(column, int'(record[25:22]), int'(record[36:26]), int'(record[40:37]), record[41],
                         record[215:96], int'(record[21:6]), 0, 0, index + 1);
          OP_CDEF: push_cdef(column, int'(record[25:22]), int'(record[36:26]), int'(record[21:6]), 0, 0, index + 1);
          OP_LR: push_lr(column, int'(record[25:22]), int'(record[36:26]), record[41], int'(record[21:6]), 0, 0,
                         index + 1);
          OP_APB_WRITE: begin
            wait_idle();
            apb_write(record[71:60], record[127:96]);
          end
          OP_APB_READ: begin
            wait_idle();
            apb_access(1'b0, record[71:60], '0, data, slverr);
            if ((data & record[639:608]) !== record[383:352] || slverr !== record[41]) begin
              fail($sformatf("case record %0d: APB read of %h gives %h with pslverr %b, the model gives %h and %b",
                             index, record[71:60], data, slverr, record[383:352], record[41]));
            end
          end
          OP_APB_POLL: begin
            wait_idle();
            apb_poll(record[71:60], record[383:352], record[639:608], $sformatf("case record %0d", index));
          end
          OP_BARRIER: begin
            wait_idle();
            wait_cycles(int'(record[21:6]));
          end
          OP_CONFIG: configure(record[99:96], int'(record[110:100]), int'(record[121:111]), int'(record[132:122]),
                               int'(record[143:133]));
          OP_FRAME: frame_start();
          default: fail($sformatf("case record %0d has the unknown operation %0d", index, op));
        endcase
      end
      wait_idle();
      $display("replayed %0d case records", records);
    endtask

    // SUSTAINED WORKLOAD
    static task workload_feeder(int column);
      int next_x [PIXEL_ROWS];
      int code;
      bit to_stripe;
      for (int row = 0; row < PIXEL_ROWS; row++) begin
        next_x[row] = 12 * random_range(0, 127);
      end
      to_stripe = 0;
      while (workload_on) begin
        while (queue[column][CTX].size() < 8) begin
          push_ctx(column, 1, ($urandom % 5) == 0, random_range(0, 63), 8'($urandom), random_fields(),
                   ($urandom % 20) == 0, 0);
        end
        while (queue[column][RW].size() < 8) begin
          code = to_stripe ? random_range(4, 11) : random_range(0, 3);
          push_rw(column, code, next_x[code], 12, 0, random_samples());
          next_x[code] = (next_x[code] + 12) % ROW_SAMPLES;
          to_stripe = !to_stripe;
        end
        while (queue[column][CDEF].size() < 8) begin
          push_cdef(column, random_range(0, 3), random_range(0, 1535));
        end
        while (queue[column][LR].size() < 8) begin
          push_lr(column, random_range(0, 7), random_range(0, 1535));
        end
        @(posedge core_clk);
      end
    endtask

    static task test_workload();
      longint lowest [3];
      configure(4'hF, 1536, 1536, 1536, 1536);
      set_rsp_ready(100);
      for (int column = 0; column < COLUMNS; column++) begin
        for (int code = 0; code < PIXEL_ROWS; code++) begin
          fill_row(column, code);
        end
        for (int word = 0; word < 64; word++) begin
          push_ctx(column, 1, 0, word, 8'hFF, random_fields());
        end
      end
      wait_idle();
      wait_cycles(40);

      window_start = cycle + 300;
      workload_on = 1;
      for (int column = 0; column < COLUMNS; column++) begin
        fork
          automatic int feeder = column;
          workload_feeder(feeder);
        join_none
      end
      wait (cycle >= window_start + WINDOW + 100);
      workload_on = 0;
      wait_idle();

      for (int kind = 0; kind < 3; kind++) begin
        lowest[kind] = window_count[0][kind];
        for (int column = 1; column < COLUMNS; column++) begin
          if (window_count[column][kind] < lowest[kind]) lowest[kind] = window_count[column][kind];
        end
      end
      $display("FIGURE cdef_access_per_kcycle %0d", lowest[1]);
      $display("FIGURE lr_access_per_kcycle %0d", lowest[2]);
      $display("FIGURE ctx_update_per_kcycle %0d", lowest[0]);
      for (int column = 0; column < COLUMNS; column++) begin
        $display("workload column %0d: %0d context updates, %0d CDEF and %0d restoration accesses in %0d cycles",
                 column, window_count[column][0], window_count[column][1], window_count[column][2], WINDOW);
      end
      if (lowest[1] < REQUIRED_PIXEL_ACCESSES || lowest[2] < REQUIRED_PIXEL_ACCESSES) begin
        fail($sformatf("a pixel buffer took fewer than %0d accesses in %0d cycles", REQUIRED_PIXEL_ACCESSES, WINDOW));
      end
      if (lowest[0] < REQUIRED_CTX_UPDATES) begin
        fail($sformatf("a context port took fewer than %0d updates in %0d cycles", REQUIRED_CTX_UPDATES, WINDOW));
      end

      // isolated reads for the latency figures
      for (int column = 0; column < COLUMNS; column++) begin
        for (int index = 0; index < 4; index++) begin
          push_ctx(column, 0, 0, random_range(0, 63), 8'h00, '0, 0, 0, 12);
          push_cdef(column, random_range(0, 3), random_range(0, 1535), 12);
          push_lr(column, random_range(0, 7), random_range(0, 1535), 0, 12);
        end
      end
      wait_idle();
    endtask

    // START AND END
    static task init_state();
      cycle = 0;
      errors = 0;
      checks_on = 0;
      finished = 0;
      verbose = 0;
      trace = 0;
      checked_responses = 0;
      checked_values = 0;
      config_changing = 0;
      frame_enable_wait = '0;
      pattern_check = 0;
      allowed_patterns = '0;
      workload_on = 0;
      window_start = 64'h7FFF_FFFF_FFFF;
      apb_command_valid = 0;
      apb_state = 0;
      apb_done_count = 0;
      apb_cycle = 0;
      apb_setup_cycle = 0;
      apb_setup_clean = 0;
      apb_setup_falls = 0;
      apb_fall_count = 0;
      apb_rise_cycle = -1000;
      apb_pin_low = 1;
      apb_access_seen = 0;
      apb_access_max = 0;
      apb_reset_access_seen = 0;
      apb_reset_access_max = 0;
      max_seam_latency = 0;
      seam_latency_seen = 0;
      reset_accept_seen = 0;
      reset_accept_min = 0;
      reset_accept_max = 0;
      reset_event_accept = -1;
      core_reset_go = 0;
      core_reset_count = 0;
      apb_reset_go = 0;
      apb_reset_count = 0;
      core_pin_low = 1;
      core_reset_start = 0;
      core_reset_end = -1;
      core_reset_applied = 0;
      ctrl_written = 0;
      cfg_enables = '0;
      test_mode_request = 0;
      reg_ctrl = '0;
      for (int port = 0; port < PORTS; port++) begin
        max_latency[port] = 0;
        latency_seen[port] = 0;
      end
      for (int column = 0; column < COLUMNS; column++) begin
        cfg_width[column] = ROW_SAMPLES;
        reg_width[column] = 'h600;
        ctx_block_next[column] = 0;
        release_wait[column] = 0;
        power_up_ready_seen[column] = 0;
        for (int kind = 0; kind < 3; kind++) begin
          window_count[column][kind] = 0;
        end
        for (int port = 0; port < PORTS; port++) begin
          queue[column][port].delete();
          expected[column][port].delete();
          offering[column][port] = 0;
          offer_start[column][port] = 0;
          reset_first_pending[column][port] = 0;
          last_accept[column][port] = -1000;
          stall[column][port] = 0;
          rsp_ready_percent[column][port] = 100;
          ready_low_count[column][port] = 0;
          rsp_waiting[column][port] = 0;
          rsp_held[column][port] = '0;
          burst_first[column][port] = 0;
          burst_last[column][port] = 0;
          burst_count[column][port] = 0;
        end
        for (int side = 0; side < 2; side++) begin
          seam_read_last_cycle[column][side] = -1000;
        end
        for (int word = 0; word < 64; word++) begin
          ctx_mem[column][word] = '0;
          ctx_known[column][word] = '0;
          ctx_dirty[column][word] = '0;
        end
        for (int row = 0; row < PIXEL_ROWS; row++) begin
          for (int x = 0; x < ROW_SAMPLES; x++) begin
            pix_mem[column][row][x] = '0;
            pix_known[column][row][x] = 0;
            pix_dirty[column][row][x] = 0;
          end
        end
      end
      for (int id = 0; id < SEAMS; id++) begin
        seam_row_end_cycle[id] = -1000;
        for (int word = 0; word < SEAM_WORDS; word++) begin
          seam_mem[id][word] = '0;
          seam_known[id][word] = 0;
          seam_dirty[id][word] = 0;
        end
      end
      clear_probes();
      model_frame_start();
    endtask


    static function int watchdog_us(string name);
      case (name)
        "reset_both": return 300;
        default: return 50;
      endcase
    endfunction

    // TEST SELECTION
    // +test can name several tests, separated by commas, and they run in turn in one simulation.
    static function void split_tests(string names, ref string tests [$]);
      int start;
      start = 0;
      for (int index = 0; index <= names.len(); index++) begin
        if (index == names.len() || names[index] == ",") begin
          tests.push_back(names.substr(start, index - 1));
          start = index + 1;
        end
      end
    endfunction

    static task run_test(string name);
      case (name)
        "smoke": test_smoke();
        "ctx": test_ctx();
        "frame_overlap": test_frame_overlap();
        "order": test_order();
        "pixel": test_pixel();
        "seam": test_seam();
        "seam_deadlock": test_seam_deadlock();
        "seam_random": test_seam_random();
        "seq": test_seq();
        "errors": test_errors();
        "reset_core": test_reset_core();
        "reset_apb": test_reset_apb();
        "reset_both": test_reset_both();
        "cases": run_cases();
        "workload": test_workload();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    static task finish_bench();
      if (finished) return;
      finished = 1;
      if (latency_seen[CTX]) $display("FIGURE ctx_read_latency_cycles %0d", max_latency[CTX]);
      if (latency_seen[CDEF]) $display("FIGURE cdef_read_latency_cycles %0d", max_latency[CDEF]);
      if (latency_seen[LR]) $display("FIGURE lr_read_latency_cycles %0d", max_latency[LR]);
      if (seam_latency_seen) $display("FIGURE lr_seam_read_latency_cycles %0d", max_seam_latency);
      if (apb_access_seen) $display("FIGURE apb_access_cycles %0d", apb_access_max);
      if (apb_reset_access_seen) $display("FIGURE apb_reset_first_access_cycles %0d", apb_reset_access_max);
      if (reset_accept_seen) begin
        $display("FIGURE core_reset_first_accept_min_cycles %0d", reset_accept_min);
        $display("FIGURE core_reset_first_accept_max_cycles %0d", reset_accept_max);
      end
      $display("test %s: %0d responses and %0d values checked in %0d core cycles", test_name, checked_responses,
               checked_values, cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
      end
      $finish;
    endtask

    static task watchdog();
      string tests [$];
      int limit;
      split_tests(test_name, tests);
      limit = 0;
      foreach (tests[index]) begin
        limit += watchdog_us(tests[index]);
      end
      #(limit * 1000.0);
      fail($sformatf("watchdog: the run did not end within %0d us", limit));
      show_state();
      finish_bench();
    endtask

  endclass

  // Both resets are low from time 0 for their minimum lengths, and the core leaves reset first.
  task automatic power_up();
    core_rst_n = 1'b0;
    test_mode = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      ctx_req_valid[column] = 1'b0;
      rw_valid[column] = 1'b0;
      cdef_req_valid[column] = 1'b0;
      lr_req_valid[column] = 1'b0;
    end
    fork
      begin
        #(core_period * CORE_RESET_LENGTH);
        core_rst_n = 1'b1;
        core_pin_low = 0;
        core_reset_end = cycle;
      end
      begin
        #(apb_period * APB_RESET_LENGTH);
        apb_presetn = 1'b1;
        apb_pin_low = 0;
        apb_rise_cycle = apb_cycle;
      end
    join
    repeat (300) @(posedge core_clk);
    bench::wait_settled("configuration sent after power-up");
  endtask

  initial begin : main
    string tests [$];
    core_period = 0.0;
    bench::init_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("verbose")) verbose = 1;
    if ($test$plusargs("trace")) trace = 1;
    void'($urandom(seed));
    apb_phase = 0.37 * real'(seed % 13);
    apb_period = 5.0015;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    core_clk = 1'b0;
    apb_pclk = 1'b0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(apb_phase);
        forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
      end
      bench::watchdog();
      begin
        wait (cycle >= 10);
        checks_on = 1;
      end
    join_none
    power_up();
    bench::split_tests(test_name, tests);
    foreach (tests[index]) begin
      bench::run_test(tests[index]);
    end
    bench::wait_idle();
    if (!bench::responses_done()) fail("reads still unanswered at the end");
    bench::finish_bench();
  end

endmodule
