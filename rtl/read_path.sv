// Row read port of one pixel buffer, from the input skid to the response buffer.
module read_path #(
  parameter bit RESTORATION = 1'b0,
  parameter int ROW_BITS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                enable,
  input  logic [10:0]         luma_limit,
  input  logic [10:0]         chroma_limit,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [3:0]          req_row,
  input  logic [10:0]         req_x,
  input  logic                req_last,
  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [119:0]        rsp_data,

  input  logic [3:0]          beats_accepted,
  input  logic [3:0]          beats_left,
  output logic                pixel_accept,
  output logic [3:0]          pixels_accepted,
  output logic [3:0]          pixels_issued,
  output logic                pixel_issue,
  input  logic                hold,

  output logic                read_group,
  output logic [1:0]          read_side,
  output logic [1:0][7:0]     read_addr,
  input  logic [1:0][119:0]   bank_data,

  output logic [ROW_BITS-1:0] lookup_row,
  output logic [10:0]         lookup_x,
  input  logic [11:0]         lookup_mask0,
  input  logic [119:0]        lookup_data0,
  input  logic [11:0]         lookup_mask1,
  input  logic [119:0]        lookup_data1,

  output logic                seam_issue_w,
  output logic                seam_issue_e,
  output logic [6:0]          seam_addr,
  output logic                seam_last,
  input  logic                seam_open_w,
  input  logic                seam_open_e,
  output logic                seam_capture_w,
  output logic                seam_capture_e,
  input  logic [59:0]         seam_data,

  output logic                error_row
);

  typedef struct packed {
    logic [ROW_BITS-1:0] row;
    logic [10:0]         x;
    logic                last;
    logic [3:0]          stamp;   // row write beats accepted before this read
  } request_t;

  typedef struct packed {
    logic pixel;
    logic seam_w;
    logic seam_e;
  } kind_t;

  // INPUT DECODE
  logic     accept;
  logic     space;
  kind_t    in_kind;
  request_t in_request;

  assign accept = req_valid && req_ready;

  if (RESTORATION) begin : g_restoration_codes
    assign in_kind.pixel = req_row < 4'd8;
    assign in_kind.seam_w = req_row == 4'd8;
    assign in_kind.seam_e = req_row == 4'd9;
  end else begin : g_cdef_codes
    assign in_kind.pixel = 1'b1;
    assign in_kind.seam_w = 1'b0;
    assign in_kind.seam_e = 1'b0;
  end

  assign in_request.row = req_row[ROW_BITS-1:0];
  assign in_request.x = req_x;
  assign in_request.last = req_last;
  assign in_request.stamp = beats_accepted;

  assign pixel_accept = accept && in_kind.pixel;
  assign error_row = accept && in_kind == '0;

  // INPUT SKID
  logic     head_valid;
  logic     tail_valid;
  kind_t    head_kind;
  kind_t    tail_kind;
  logic     head_ordered;
  logic     tail_ordered;
  request_t head;
  request_t tail;
  logic     issue;
  logic     head_from_input;
  logic     head_from_tail;
  logic     tail_load;
  logic     head_in_order;
  logic     tail_in_order;
  logic     head_clk;
  logic     tail_clk;
  logic [3:0] head_ahead;
  logic [3:0] tail_ahead;
  logic     seam_waits;

  // A seam read that waits for its side holds the port, so that no row read is accepted behind
  // it. Row write beats wait only for row reads, and a row read that waited behind a closed side
  // would hold them, and the seam writes behind them, until a neighbour's seam row arrived.
  assign seam_waits = head_valid && ((head_kind.seam_w && !seam_open_w)
                                     || (head_kind.seam_e && !seam_open_e));
  assign req_ready = rst_n && enable && !tail_valid && space && !hold && !seam_waits;
  assign head_from_input = accept && (!head_valid || (issue && !tail_valid));
  assign head_from_tail = issue && tail_valid;
  assign tail_load = accept && head_valid && !issue;

  // A read may issue once every beat accepted before it has left the row write stage. The
  // ordered flag keeps that result, because later beats can move the count by eight or more
  // while the read waits behind a seam read.
  assign head_ahead = beats_left - head.stamp;
  assign tail_ahead = beats_left - tail.stamp;
  assign head_in_order = head_ordered || !head_ahead[3];
  assign tail_in_order = tail_ordered || !tail_ahead[3];

  // The gates open whenever a stage is empty or the head issues, so their enables come from the
  // skid's own state and not from req_valid. A stage loaded without a request stays invalid.
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!head_valid || issue),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (!tail_valid),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_from_tail ? tail : in_request;
  end

  always_ff @(posedge tail_clk) begin
    tail <= in_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_kind <= '0;
      tail_kind <= '0;
      head_ordered <= 1'b0;
      tail_ordered <= 1'b0;
    end else begin
      if (head_from_tail) begin
        head_kind <= tail_kind;
        head_ordered <= tail_in_order;
      end else if (head_from_input) begin
        head_kind <= in_kind;
        head_ordered <= 1'b0;
      end else begin
        head_ordered <= head_in_order;
      end
      if (tail_load) begin
        tail_kind <= in_kind;
        tail_ordered <= 1'b0;
      end else begin
        tail_ordered <= tail_in_order;
      end
      head_valid <= head_from_tail || head_from_input || (head_valid && !issue);
      tail_valid <= tail_load || (tail_valid && !issue);
    end
  end

  // ISSUE
  always_comb begin
    if (head_kind.pixel) begin
      issue = head_valid && head_in_order;
    end else if (head_kind.seam_w) begin
      issue = head_valid && seam_open_w;
    end else if (head_kind.seam_e) begin
      issue = head_valid && seam_open_e;
    end else begin
      issue = head_valid;
    end
  end

  assign pixel_issue = issue && head_kind.pixel;
  assign seam_issue_w = issue && head_kind.seam_w;
  assign seam_issue_e = issue && head_kind.seam_e;
  assign seam_addr = head.x[6:0];
  assign seam_last = head.last;

  // ADDRESS GENERATION
  logic [7:0]  word0;
  logic [3:0]  offset;
  logic [6:0]  pair;
  logic [10:0] limit;
  logic [11:0] room;
  logic [11:0] keep;
  logic        read0;
  logic        read1;

  sample_position u_position (
    .x      (head.x),
    .word   (word0),
    .offset (offset),
    .pair   (pair)
  );

  assign limit = head.row[ROW_BITS-1] ? chroma_limit : luma_limit;
  assign room = {1'b0, limit} - {1'b0, head.x};

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      keep[k] = head_kind.pixel && !room[11] && room > 12'(k);
    end
  end

  // The second word is read only when the window reaches into it and it starts below the limit.
  assign read0 = !room[11] && room != 12'd0;
  assign read1 = offset != 4'd0 && !room[11] && room > 12'(12 - offset);

  assign read_group = ROW_BITS == 3 ? head.row[ROW_BITS-1] : 1'b0;
  assign read_side[0] = pixel_issue && (word0[0] ? read1 : read0);
  assign read_side[1] = pixel_issue && (word0[0] ? read0 : read1);
  // The even bank holds the first word when it is even and the next word otherwise.
  assign read_addr[0] = {head.row[1:0], 6'(pair + 7'(word0[0]))};
  assign read_addr[1] = {head.row[1:0], pair[5:0]};

  // GATHER SNAPSHOT
  logic [239:0] snap_data_words;
  logic [23:0]  snap_mask_words;
  logic [119:0] snap_data;
  logic [11:0]  snap_mask;

  assign lookup_row = head.row;
  assign lookup_x = head.x;
  assign snap_data_words = {lookup_data1, lookup_data0};
  assign snap_mask_words = {lookup_mask1, lookup_mask0};

  // Window of twelve samples from the offset, in steps of 8, 4, 2 and 1 samples
  logic [239:0] snap_data_shift8;
  logic [239:0] snap_data_shift4;
  logic [239:0] snap_data_shift2;
  logic [239:0] snap_data_shift1;
  logic [23:0]  snap_mask_shift8;
  logic [23:0]  snap_mask_shift4;
  logic [23:0]  snap_mask_shift2;
  logic [23:0]  snap_mask_shift1;

  assign snap_data_shift8 = offset[3] ? snap_data_words >> 80 : snap_data_words;
  assign snap_data_shift4 = offset[2] ? snap_data_shift8 >> 40 : snap_data_shift8;
  assign snap_data_shift2 = offset[1] ? snap_data_shift4 >> 20 : snap_data_shift4;
  assign snap_data_shift1 = offset[0] ? snap_data_shift2 >> 10 : snap_data_shift2;
  assign snap_mask_shift8 = offset[3] ? snap_mask_words >> 8 : snap_mask_words;
  assign snap_mask_shift4 = offset[2] ? snap_mask_shift8 >> 4 : snap_mask_shift8;
  assign snap_mask_shift2 = offset[1] ? snap_mask_shift4 >> 2 : snap_mask_shift4;
  assign snap_mask_shift1 = offset[0] ? snap_mask_shift2 >> 1 : snap_mask_shift2;
  assign snap_data = snap_data_shift1[119:0];
  assign snap_mask = snap_mask_shift1[11:0];

  // STAGE 2
  logic         s2_valid;
  logic         s2_seam;
  logic         s2_east;
  logic [3:0]   s2_offset;
  logic [11:0]  s2_keep;
  logic         s2_odd;
  logic [119:0] s2_snap_data;
  logic [11:0]  s2_snap_mask;
  logic         s2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_seam <= 1'b0;
      s2_east <= 1'b0;
      s2_offset <= '0;
      s2_keep <= '0;
      s2_odd <= 1'b0;
    end else begin
      s2_valid <= issue;
      s2_seam <= seam_issue_w || seam_issue_e;
      s2_east <= seam_issue_e;
      s2_offset <= offset;
      s2_keep <= issue ? keep : '0;
      s2_odd <= word0[0];
    end
  end

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (pixel_issue),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_snap_data <= snap_data;
    s2_snap_mask <= snap_mask;
  end

  // WINDOW SELECT
  // Each window sample gets its own side and one-hot position, so the bank data passes one
  // select of low fanout on its way to the result instead of a shifter behind two registers.
  logic [11:0]       side_next;
  logic [143:0]      pick_next;
  logic [4:0]        window_index [12];
  logic [11:0]       window_wrap;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      window_index[k] = 5'(s2_offset) + 5'(k);
      window_wrap[k] = window_index[k] >= 5'd12;
      side_next[k] = window_wrap[k] ^ s2_odd;
      pick_next[12*k +: 12] = 12'd1 << (window_wrap[k] ? window_index[k] - 5'd12 : window_index[k]);
    end
  end

  // STAGE 3
  logic         s3_valid;
  logic         s3_seam;
  logic         s3_east;
  logic [11:0]  s3_keep;
  logic [11:0]  s3_side;   // window sample k from the odd side's word
  logic [143:0] s3_pick;   // its position in that word, one-hot at [12*k +: 12]
  logic [119:0] s3_snap_data;
  logic [11:0]  s3_snap_mask;
  logic         s3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_seam <= 1'b0;
      s3_east <= 1'b0;
      s3_keep <= '0;
      s3_side <= '0;
      s3_pick <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_seam <= s2_seam;
      s3_east <= s2_east;
      s3_keep <= s2_keep;
      s3_side <= side_next;
      s3_pick <= pick_next;
    end
  end

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid && !s2_seam),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_snap_data <= s2_snap_data;
    s3_snap_mask <= s2_snap_mask;
  end

  // MERGE AND REALIGN
  logic [119:0]      bank_window;
  logic [119:0]      merged;
  logic [119:0]      from_even;
  logic [119:0]      from_odd;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      from_even[10*k +: 10] = '0;
      from_odd[10*k +: 10] = '0;
      for (int p = 0; p < 12; p++) begin
        if (s3_pick[12*k + p]) begin
          from_even[10*k +: 10] = from_even[10*k +: 10] | bank_data[0][10*p +: 10];
          from_odd[10*k +: 10] = from_odd[10*k +: 10] | bank_data[1][10*p +: 10];
        end
      end
      bank_window[10*k +: 10] = s3_side[k] ? from_odd[10*k +: 10] : from_even[10*k +: 10];
    end
  end

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      if (!s3_keep[k]) begin
        merged[10*k +: 10] = 10'd0;
      end else if (s3_snap_mask[k]) begin
        merged[10*k +: 10] = s3_snap_data[10*k +: 10];
      end else begin
        merged[10*k +: 10] = bank_window[10*k +: 10];
      end
    end
  end

  assign seam_capture_w = s3_valid && s3_seam && !s3_east;
  assign seam_capture_e = s3_valid && s3_seam && s3_east;

  // STAGE 4
  logic         s4_valid;
  logic         s4_seam;
  logic [119:0] result;
  logic         result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_seam <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_seam <= s3_seam;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (s3_valid && !s3_seam),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= merged;
  end

  // RESPONSE BUFFER
  response_buffer #(
    .WIDTH (120),
    .DEPTH (6)
  ) u_response (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .reserve     (accept),
    .push        (s4_valid),
    .push_data   (s4_seam ? {60'd0, seam_data} : result),
    .space       (space),
    .out_valid   (rsp_valid),
    .out_ready   (rsp_ready),
    .out_data    (rsp_data)
  );

  // PIXEL READ COUNTS
  // The acceptance arrives late from the pins, so it only selects the count made from registers.
  logic [3:0] pixels_accepted_up;

  assign pixels_accepted_up = pixels_accepted + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixels_accepted <= '0;
      pixels_issued <= '0;
    end else begin
      if (pixel_accept) begin
        pixels_accepted <= pixels_accepted_up;
      end
      pixels_issued <= pixels_issued + 4'(pixel_issue);
    end
  end

endmodule
