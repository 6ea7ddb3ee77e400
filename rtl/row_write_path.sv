// Row write port with its input skid, target decode and realignment into word writes.
module row_write_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         enable,
  input  logic [10:0]  luma_start,         // first position of the word that holds the limit
  input  logic [10:0]  luma_start_before,  // one word lower, zero at word 0
  input  logic [10:0]  luma_start_after,   // one word higher
  input  logic [3:0]   luma_offset,        // limit mod 12
  input  logic [10:0]  chroma_start,
  input  logic [10:0]  chroma_start_before,
  input  logic [10:0]  chroma_start_after,
  input  logic [3:0]   chroma_offset,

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

  // Beat fields kept in the skid. The pins take half the cycle, so the position is kept as it
  // came, and the word split and the width check both run in the write stage.
  typedef struct packed {
    logic [119:0] data;
    logic [2:0]   row;      // CDEF row in bits 1..0, stripe row in bits 2..0
    logic         chroma;
    logic [10:0]  x;        // first position, or the seam word in bits 6..0
    logic [3:0]   count;
    logic         last;
    logic [3:0]   stamp;    // reads of the target buffer accepted before this beat's cycle
    logic         stamp_same; // a read of the target buffer accepted in this beat's cycle
  } beat_t;

  typedef struct packed {
    logic cdef;
    logic stripe;
    logic seam_w;
    logic seam_e;
  } target_t;

  // INPUT DECODE
  logic    accept;
  logic    pixel_code;
  logic    cdef_code;
  logic    bad_count;
  logic    drop;
  beat_t   in_beat;
  target_t in_target;

  assign accept = rw_valid && rw_ready;
  assign pixel_code = rw_row < 4'd12;
  assign cdef_code = rw_row < 4'd4;
  assign bad_count = rw_count > 4'd12;
  assign drop = rw_row[3:1] == 3'b111 || (pixel_code && bad_count);

  assign in_target.cdef = cdef_code;
  assign in_target.stripe = pixel_code && !cdef_code;
  assign in_target.seam_w = rw_row == 4'd12;
  assign in_target.seam_e = rw_row == 4'd13;

  assign in_beat.data = rw_data;
  assign in_beat.row = {rw_row[3], rw_row[1:0]};
  assign in_beat.chroma = rw_row[3:1] == 3'b001 || rw_row[3:2] == 2'b10;
  assign in_beat.x = rw_x;
  assign in_beat.count = rw_count;
  assign in_beat.last = rw_last;
  // The read accepted in the beat's own cycle is added in the head stage, so that the read
  // port's valid reaches the skid through one mux only.
  assign in_beat.stamp = cdef_code ? cdef_reads_accepted : lr_reads_accepted;
  assign in_beat.stamp_same = cdef_code ? cdef_read_accept : lr_read_accept;

  assign error_code = accept && drop;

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
  logic    head_fresh;   // head loaded in the last cycle

  assign rw_ready = rst_n && enable && !tail_valid;
  assign head_from_input = accept && (!head_valid || (leave && !tail_valid));
  assign head_from_tail = leave && tail_valid;
  assign tail_load = accept && head_valid && !leave;

  // The gates open whenever a stage is empty or the head leaves, so their enables come from the
  // skid's own state and not from rw_valid. A stage loaded without a beat stays invalid.
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!head_valid || leave),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (!tail_valid),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  // The head clock runs only while the head is empty or leaves, and a valid tail always stands
  // behind a valid head, so the tail's own flag picks the head's source in every cycle that loads
  // it. The leave decision, which waits for the write gathers' acceptance, then reaches only the
  // head's gate and flags, and not the load select of the beat's fields.
  always_ff @(posedge head_clk) begin
    head <= tail_valid ? tail : in_beat;
  end

  always_ff @(posedge tail_clk) begin
    tail <= in_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_fresh <= 1'b0;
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
      head_fresh <= head_from_tail || head_from_input;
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

  logic [3:0] head_stamp;

  assign head_stamp = head.stamp + 4'(head.stamp_same);
  assign cdef_behind = cdef_reads_issued - head_stamp;
  assign lr_behind = lr_reads_issued - head_stamp;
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

  // WORD SPLIT
  logic [7:0] head_word;
  logic [3:0] head_offset;

  sample_position u_position (
    .x      (head.x),
    .word   (head_word),
    .offset (head_offset),
    .pair   ()
  );

  // WIDTH LIMIT
  // The beat's position is compared with the word boundaries around the limit instead of its
  // word index with the limit word, so that the check does not wait for the division. Word 0 of
  // the beat is below the limit word when x is under its start, and word 1 when x is under the
  // start of the word before it.
  logic [10:0] start;
  logic [10:0] start_before;
  logic [10:0] start_after;
  logic [3:0]  limit_offset;
  logic        under_before;
  logic        under_start;
  logic        under_after;
  logic        below0;
  logic        below1;
  logic        at_limit0;
  logic        at_limit1;
  logic [11:0] limit_mask;
  logic [11:0] range0;
  logic [11:0] range1;

  assign start = head.chroma ? chroma_start : luma_start;
  assign start_before = head.chroma ? chroma_start_before : luma_start_before;
  assign start_after = head.chroma ? chroma_start_after : luma_start_after;
  assign limit_offset = head.chroma ? chroma_offset : luma_offset;

  assign under_before = head.x < start_before;
  assign under_start = head.x < start;
  assign under_after = head.x < start_after;
  assign below0 = under_start;
  assign below1 = under_before;
  assign at_limit0 = under_after && !under_start;
  assign at_limit1 = under_start && !under_before;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      limit_mask[k] = 4'(k) < limit_offset;
      range0[k] = below0 || (at_limit0 && limit_mask[k]);
      range1[k] = below1 || (at_limit1 && limit_mask[k]);
    end
  end

  // WORD WRITES
  logic [4:0]   head_end;
  logic [11:0]  span0;
  logic [11:0]  span1;
  logic         pixel_beat;
  logic [239:0] rotated;

  assign head_end = 5'(head_offset) + 5'(head.count);
  assign write_row = head.row;
  assign write_word0 = head_word[6:0];
  assign write_word1 = head_word[6:0] + 7'd1;
  assign write_need0 = head.count != 4'd0 && (below0 || (at_limit0 && head_offset < limit_offset));
  assign write_need1 = head_end > 5'd12 && (below1 || (at_limit1 && limit_offset != 4'd0));
  assign write_last = head.last;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      span0[k] = 5'(k) >= 5'(head_offset) && 5'(k) < head_end;
      span1[k] = 5'(k + 12) < head_end;
    end
  end

  assign write_mask0 = span0 & range0;
  assign write_mask1 = span1 & range1;

  // One pulse for each beat, in the cycle after it enters the head
  assign pixel_beat = head_target.cdef || head_target.stripe;
  assign error_width = head_fresh && pixel_beat && (|(span0 & ~range0) || |(span1 & ~range1));

  // Rotation in four steps of 1, 2, 4 and 8 samples, one offset bit each
  logic [239:0] shift1;
  logic [239:0] shift2;
  logic [239:0] shift4;

  assign shift1 = head_offset[0] ? {110'd0, head.data, 10'd0} : {120'd0, head.data};
  assign shift2 = head_offset[1] ? shift1 << 20 : shift1;
  assign shift4 = head_offset[2] ? shift2 << 40 : shift2;
  assign rotated = head_offset[3] ? shift4 << 80 : shift4;

  assign write_data0 = rotated[119:0];
  assign write_data1 = rotated[239:120];

  // SEAM WRITES
  assign seam_addr = head.x[6:0];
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
