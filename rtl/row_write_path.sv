// Row write port with its input skid, target decode and realignment into word writes.
module row_write_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         enable,
  input  logic [10:0]  luma_limit,
  input  logic [10:0]  chroma_limit,
  input  logic [11:0]  luma_window,    // limit - 12, signed
  input  logic [11:0]  chroma_window,

  input  logic         rw_valid,
  output logic         rw_ready,
  input  logic [3:0]   rw_row,
  input  logic [10:0]  rw_x,
  input  logic [3:0]   rw_count,
  input  logic         rw_last,
  input  logic [119:0] rw_data,

  output logic [3:0]   beats_accepted,
  output logic [3:0]   beats_left,
  input  logic         cdef_read_accept,
  input  logic [3:0]   cdef_reads_accepted,
  input  logic [3:0]   cdef_reads_issued,
  input  logic         cdef_read_issue,
  input  logic         lr_read_accept,
  input  logic [3:0]   lr_reads_accepted,
  input  logic [3:0]   lr_reads_issued,
  input  logic         lr_read_issue,

  output logic         cdef_write_valid,
  input  logic         cdef_write_ready,
  output logic         lr_write_valid,
  input  logic         lr_write_ready,
  output logic [2:0]   write_row,
  output logic [6:0]   write_word0,
  output logic [6:0]   write_word1,
  output logic         write_need0,
  output logic         write_need1,
  output logic [11:0]  write_mask0,
  output logic [11:0]  write_mask1,
  output logic [119:0] write_data0,
  output logic [119:0] write_data1,
  output logic         write_last,

  output logic         seam_load_w,
  output logic         seam_load_e,
  input  logic         seam_free_w,
  input  logic         seam_free_e,
  output logic [6:0]   seam_addr,
  output logic [59:0]  seam_data,
  output logic         seam_last,

  output logic         error_width,
  output logic         error_code
);

  // Beat fields kept in the skid. The word index and offset are decoded at the pins because the
  // write stage has no room left for the division after its tag compare and merge. The room
  // to the width limit is kept for both planes, clamped to one word, and the write stage takes
  // the plane's room and the lower of room and count, so that the row decode and the count
  // compare stay off the subtraction at the pins.
  typedef struct packed {
    logic [119:0] data;
    logic [2:0]   row;      // CDEF row in bits 1..0, stripe row in bits 2..0
    logic         chroma;
    logic [6:0]   word;     // first word, x div 12
    logic [3:0]   offset;   // x mod 12
    logic [3:0]   count;
    logic [3:0]   luma_room;
    logic [3:0]   chroma_room;
    logic [6:0]   seam_word;
    logic         last;
    logic [3:0]   stamp;    // reads of the target buffer accepted up to this beat
  } beat_t;

  typedef struct packed {
    logic cdef;
    logic stripe;
    logic seam_w;
    logic seam_e;
  } target_t;

  // INPUT DECODE
  logic         accept;
  logic         pixel_code;
  logic         cdef_code;
  logic         bad_count;
  logic         drop;
  logic         chroma;
  logic [1:0]       short;
  logic [1:0][3:0]  in_room;
  logic [7:0]   in_word;
  logic [3:0]   in_offset;
  beat_t        in_beat;
  target_t      in_target;

  assign accept = rw_valid && rw_ready;
  assign pixel_code = rw_row < 4'd12;
  assign cdef_code = rw_row < 4'd4;
  assign bad_count = rw_count > 4'd12;
  assign drop = rw_row[3:1] == 3'b111 || (pixel_code && bad_count);
  assign chroma = rw_row[3:1] == 3'b001 || rw_row[3:2] == 2'b10;

  // Room to the width limit, index 0 luma and 1 chroma, clamped to one word. It is built from
  // two compares and a 4-bit difference instead of a full subtraction, because these inputs
  // arrive half a cycle late.
  logic [10:0]      limit [2];
  logic [11:0]      window [2];
  logic [1:0]       past;     // x at or past the limit
  logic [1:0]       roomy;    // a whole word fits before the limit
  logic [1:0][3:0]  near;     // limit - x when under one word

  assign limit[0] = luma_limit;
  assign limit[1] = chroma_limit;
  assign window[0] = luma_window;
  assign window[1] = chroma_window;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      past[p] = rw_x >= limit[p];
      roomy[p] = !window[p][11] && {1'b0, rw_x} <= window[p];
      near[p] = limit[p][3:0] - rw_x[3:0];
      short[p] = past[p] || (!roomy[p] && near[p] < rw_count);
      if (past[p]) begin
        in_room[p] = 4'd0;
      end else if (roomy[p]) begin
        in_room[p] = 4'd12;
      end else begin
        in_room[p] = near[p];
      end
    end
  end

  sample_position u_position (
    .x      (rw_x),
    .word   (in_word),
    .offset (in_offset),
    .pair   ()
  );

  assign in_target.cdef = cdef_code;
  assign in_target.stripe = pixel_code && !cdef_code;
  assign in_target.seam_w = rw_row == 4'd12;
  assign in_target.seam_e = rw_row == 4'd13;

  assign in_beat.data = rw_data;
  assign in_beat.row = {rw_row[3], rw_row[1:0]};
  assign in_beat.word = in_word[6:0];
  assign in_beat.offset = in_offset;
  assign in_beat.chroma = chroma;
  assign in_beat.count = rw_count;
  assign in_beat.luma_room = in_room[0];
  assign in_beat.chroma_room = in_room[1];
  assign in_beat.seam_word = rw_x[6:0];
  assign in_beat.last = rw_last;
  assign in_beat.stamp = cdef_code ? cdef_reads_accepted + 4'(cdef_read_accept)
                                   : lr_reads_accepted + 4'(lr_read_accept);

  assign error_code = accept && drop;
  assign error_width = accept && pixel_code && !bad_count && rw_count != 4'd0 && short[chroma];

  // INPUT SKID
  logic    head_valid;
  logic    tail_valid;
  target_t head_target;
  target_t tail_target;
  beat_t   head;
  beat_t   tail;
  logic    leave;
  logic    head_from_input;
  logic    head_from_tail;
  logic    tail_load;
  logic    head_clk;
  logic    tail_clk;

  assign rw_ready = rst_n && enable && !tail_valid;
  assign head_from_input = accept && (!head_valid || (leave && !tail_valid));
  assign head_from_tail = leave && tail_valid;
  assign tail_load = accept && head_valid && !leave;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_input || head_from_tail),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_from_tail ? tail : in_beat;
  end

  always_ff @(posedge tail_clk) begin
    tail <= in_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_target <= '0;
      tail_target <= '0;
    end else begin
      if (head_from_tail) begin
        head_target <= tail_target;
      end else if (head_from_input) begin
        head_target <= drop ? '0 : in_target;
      end
      if (tail_load) begin
        tail_target <= drop ? '0 : in_target;
      end
      head_valid <= head_from_tail || head_from_input || (head_valid && !leave);
      tail_valid <= tail_load || (tail_valid && !leave);
    end
  end

  // ORDER AGAINST READS
  // A beat enters a gather buffer only once every read of that buffer accepted up to its own
  // cycle has issued. A read issuing in this cycle counts, since it takes its gather snapshot
  // before this cycle's merge lands.
  logic [3:0] cdef_behind;
  logic [3:0] lr_behind;
  logic       cdef_order;
  logic       lr_order;

  assign cdef_behind = cdef_reads_issued - head.stamp;
  assign lr_behind = lr_reads_issued - head.stamp;
  assign cdef_order = !cdef_behind[3] || (cdef_read_issue && cdef_behind == 4'hf);
  assign lr_order = !lr_behind[3] || (lr_read_issue && lr_behind == 4'hf);

  // LEAVE DECISION
  logic head_drop;

  assign head_drop = head_target == '0;
  assign cdef_write_valid = head_valid && head_target.cdef && cdef_order;
  assign lr_write_valid = head_valid && head_target.stripe && lr_order;
  assign seam_load_w = head_valid && head_target.seam_w && seam_free_w;
  assign seam_load_e = head_valid && head_target.seam_e && seam_free_e;
  assign leave = head_valid && (head_drop
                                || (cdef_write_valid && cdef_write_ready)
                                || (lr_write_valid && lr_write_ready)
                                || seam_load_w
                                || seam_load_e);

  // WORD WRITES
  logic [3:0]   head_room;
  logic [3:0]   head_count;
  logic [4:0]   head_end;
  logic [239:0] rotated;

  assign head_room = head.chroma ? head.chroma_room : head.luma_room;
  assign head_count = head_room < head.count ? head_room : head.count;
  assign head_end = 5'(head.offset) + 5'(head_count);
  assign write_row = head.row;
  assign write_word0 = head.word;
  assign write_word1 = head.word + 7'd1;
  assign write_need0 = head_count != 4'd0;
  assign write_need1 = head_end > 5'd12;
  assign write_last = head.last;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      write_mask0[k] = 5'(k) >= 5'(head.offset) && 5'(k) < head_end;
      write_mask1[k] = 5'(k + 12) < head_end;
    end
  end

  // Rotation in four steps of 1, 2, 4 and 8 samples, one offset bit each
  logic [239:0] shift1;
  logic [239:0] shift2;
  logic [239:0] shift4;

  assign shift1 = head.offset[0] ? {110'd0, head.data, 10'd0} : {120'd0, head.data};
  assign shift2 = head.offset[1] ? shift1 << 20 : shift1;
  assign shift4 = head.offset[2] ? shift2 << 40 : shift2;
  assign rotated = head.offset[3] ? shift4 << 80 : shift4;

  assign write_data0 = rotated[119:0];
  assign write_data1 = rotated[239:120];

  // SEAM WRITES
  assign seam_addr = head.seam_word;
  assign seam_data = head.data[59:0];
  assign seam_last = head.last;

  // BEAT COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_accepted <= '0;
      beats_left <= '0;
    end else begin
      beats_accepted <= beats_accepted + 4'(accept);
      beats_left <= beats_left + 4'(leave);
    end
  end

endmodule
