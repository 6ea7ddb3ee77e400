`timescale 1ns/1ps

module xcheck_tb;

  localparam int COLUMNS = 4;
  localparam int CONTROLS = 7 * COLUMNS + 2;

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
  logic         apb_pready;
  logic         apb_pslverr;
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

  logic         checking;
  logic         traffic;
  logic         idle_ports;
  logic         apb_first;
  integer       core_reset_cycles;
  integer       unknown;
  integer       readies;
  integer       samples;
  integer       cycle;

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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (34'b0),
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

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #1.3;
    forever #2.5 apb_pclk = ~apb_pclk;
  end

  // POWER-UP STATE OF THE CONFIGURATION REQUEST
  // Icarus takes an if on an unknown condition as false, so a request flop that powers up unknown
  // is never captured by the core. The flop starts high instead, its worst power-up value, with
  // the held configuration still unknown.
  initial begin
    force dut.u_regs.u_config_source.request = 1'b1;
    #0.2;
    release dut.u_regs.u_config_source.request;
  end

  // CONTROL OUTPUTS
  function automatic logic [CONTROLS-1:0] controls();
    logic [CONTROLS-1:0] value;
    for (int column = 0; column < COLUMNS; column++) begin
      value[7 * column + 0] = ctx_req_ready[column];
      value[7 * column + 1] = ctx_rsp_valid[column];
      value[7 * column + 2] = rw_ready[column];
      value[7 * column + 3] = cdef_req_ready[column];
      value[7 * column + 4] = cdef_rsp_valid[column];
      value[7 * column + 5] = lr_req_ready[column];
      value[7 * column + 6] = lr_rsp_valid[column];
    end
    value[7 * COLUMNS] = apb_pready;
    value[7 * COLUMNS + 1] = apb_pslverr;
    return value;
  endfunction

  always @(posedge core_clk) begin
    logic [CONTROLS-1:0] seen;
    logic [3:0] ready;
    cycle = cycle + 1;
    seen = controls();

    // From the sixth cycle after power-up no port may be ready, or unknown, until CTRL is written.
    if (idle_ports && cycle >= 6) begin
      for (int column = 0; column < COLUMNS; column++) begin
        ready = {lr_req_ready[column], cdef_req_ready[column], rw_ready[column], ctx_req_ready[column]};
        if (ready !== 4'b0) begin
          readies = readies + 1;
          if (readies <= 20) begin
            $display("column %0d ready %b in cycle %0d after power-up, before any write to CTRL", column, ready, cycle);
          end
        end
      end
    end

    if (checking) begin
      samples = samples + 1;
      for (int index = 0; index < CONTROLS; index++) begin
        if (seen[index] !== 1'b0 && seen[index] !== 1'b1) begin
          unknown = unknown + 1;
          if (unknown <= 20) begin
            $display("unknown control output %0d (column %0d, output %0d of 7) in cycle %0d", index, index / 7,
                     index % 7, cycle);
          end
        end
      end
    end
  end

  // REQUESTS
  // Every port is offered a fixed request while traffic is on, with the response readies high.
  always @(negedge core_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      ctx_req_valid[column] <= traffic;
      ctx_req_update[column] <= cycle[0];
      ctx_req_left[column] <= cycle[1];
      ctx_req_addr[column] <= 6'(cycle);
      ctx_req_mask[column] <= 8'hFF;
      ctx_req_data[column] <= {8{32'(cycle)}};
      ctx_req_sb_end[column] <= 1'b0;
      ctx_req_sbrow_end[column] <= 1'b0;
      ctx_rsp_ready[column] <= 1'b1;
      rw_valid[column] <= traffic;
      rw_row[column] <= 4'(cycle % 12);
      rw_x[column] <= 11'(12 * (cycle % 128));
      rw_count[column] <= 4'd12;
      rw_last[column] <= cycle[2];
      rw_data[column] <= {4{30'(cycle)}};
      cdef_req_valid[column] <= traffic;
      cdef_req_row[column] <= 2'(cycle);
      cdef_req_x[column] <= 11'(7 * cycle);
      cdef_rsp_ready[column] <= 1'b1;
      lr_req_valid[column] <= traffic;
      lr_req_row[column] <= 4'(cycle % 8);
      lr_req_x[column] <= 11'(5 * cycle);
      lr_req_last[column] <= 1'b0;
      lr_rsp_ready[column] <= 1'b1;
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    idle_ports = 1'b0;
    @(negedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(negedge apb_pclk);
    apb_penable <= 1'b1;
    @(negedge apb_pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    @(negedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(negedge apb_pclk);
    apb_penable <= 1'b1;
    @(negedge apb_pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // SEQUENCE
  // The core reset length is given in core_clk cycles (+core_reset_cycles, 16 by default, the
  // minimum). By default both resets are released at their minimum lengths, the core first, and
  // +apb_first releases the APB reset at 60 ns and the core reset 7 ns later.
  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 16;
    apb_first = $test$plusargs("apb_first");
    checking = 1'b0;
    traffic = 1'b0;
    idle_ports = 1'b1;
    unknown = 0;
    readies = 0;
    samples = 0;
    cycle = 0;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // both resets from the start, checked once they have acted
    fork
      begin
        #12;
        checking = 1'b1;
      end
      begin
        #(apb_first ? 67 : core_reset_cycles);
        core_rst_n = 1'b1;
      end
      begin
        #(apb_first ? 60 : 40);
        apb_presetn = 1'b1;
      end
    join
    #300;
    apb_read(12'h000);
    apb_read(12'h02C);
    apb_write(12'h004, 32'hF);
    #300;
    traffic = 1'b1;
    #200;
    traffic = 1'b0;
    #100;

    // each reset alone at its minimum length
    core_rst_n = 1'b0;
    #(core_reset_cycles);
    core_rst_n = 1'b1;
    #300;
    traffic = 1'b1;
    #100;
    traffic = 1'b0;
    #100;
    apb_presetn = 1'b0;
    #40;
    apb_presetn = 1'b1;
    #300;

    if (unknown == 0 && readies == 0 && samples > 0) begin
      $display("XCHECK PASS: %0d control outputs known in each of %0d cycles, no port ready before CTRL was written",
               CONTROLS, samples);
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs in %0d cycles, %0d port readies before CTRL was written",
               unknown, samples, readies);
    end
    $finish;
  end

endmodule
