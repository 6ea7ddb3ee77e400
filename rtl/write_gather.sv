// Write gather buffer in front of one pixel buffer.
module write_gather #(
  parameter int DEPTH = 4,
  parameter int ROW_BITS = 2,
  parameter int GROUPS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                write_valid,
  output logic                write_ready,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [6:0]          write_word0,
  input  logic [6:0]          write_word1,
  input  logic                write_need0,
  input  logic                write_need1,
  input  logic [11:0]         write_mask0,
  input  logic [11:0]         write_mask1,
  input  logic [119:0]        write_data0,
  input  logic [119:0]        write_data1,
  input  logic                write_last,

  input  logic                read_issue,
  input  logic                read_group,

  input  logic [ROW_BITS-1:0] lookup_row,
  input  logic [10:0]         lookup_x,
  output logic [11:0]         lookup_mask0,
  output logic [119:0]        lookup_data0,
  output logic [11:0]         lookup_mask1,
  output logic [119:0]        lookup_data1,

  input  logic [1:0][119:0]   bank_data,

  output logic [1:0]          fill_enable,
  output logic [1:0]          fill_group,
  output logic [1:0][7:0]     fill_addr,
  output logic [1:0]          drain_enable,
  output logic [1:0]          drain_group,
  output logic [1:0][7:0]     drain_addr,
  output logic [1:0][1:0][119:0] drain_data,  // [group][side]

  output logic                hold
);

  // ENTRY STATE
  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0]            want_fill;
  logic [DEPTH-1:0]            fill_sent;   // fill read at the bank last cycle
  logic [DEPTH-1:0]            fill_due;    // fill word in the bank read register now
  logic [DEPTH-1:0][DEPTH-1:0] older;       // older[i][j]: entry i was taken before entry j
  logic [DEPTH-1:0][119:0]     entry_data;
  logic [DEPTH-1:0][11:0]      entry_mask;
  logic [DEPTH-1:0][ROW_BITS-1:0] entry_row;
  logic [DEPTH-1:0][6:0]       entry_word;
  logic [DEPTH-1:0][6:0]       entry_prev;  // word - 1, for the second word of a beat
  logic [DEPTH-1:0][10:0]      entry_start; // first sample position of the word

  logic [DEPTH-1:0] full;
  logic [DEPTH-1:0] busy;
  logic [DEPTH-1:0] side;
  logic [DEPTH-1:0] group;
  logic [DEPTH-1:0][7:0] bank_addr;

  for (genvar i = 0; i < DEPTH; i++) begin : g_status
    assign full[i] = valid[i] && entry_mask[i] == 12'hfff;
    assign busy[i] = fill_sent[i] || fill_due[i];
    assign side[i] = entry_word[i][0];
    assign group[i] = GROUPS == 2 ? entry_row[i][ROW_BITS-1] : 1'b0;
    assign bank_addr[i] = {entry_row[i][1:0], entry_word[i][6:1]};
  end

  // TAG MATCH
  logic [DEPTH-1:0] hit0;
  logic [DEPTH-1:0] hit1;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hit0[i] = valid[i] && entry_row[i] == write_row && entry_word[i] == write_word0;
      hit1[i] = valid[i] && entry_row[i] == write_row && entry_prev[i] == write_word0;
    end
  end

  // FILL SELECT
  // Reads have the banks first. A fill also needs the side's read register two cycles on, so it
  // waits for a cycle with no read on either group.
  logic [DEPTH-1:0] fill_candidate;
  logic [DEPTH-1:0] fill_pick [2];
  logic [DEPTH-1:0] fill_issue;

  assign fill_candidate = valid & want_fill & ~full & ~busy;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      fill_pick[s] = '0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (fill_candidate[i] && side[i] == 1'(s)) begin
          fill_pick[s] = '0;
          fill_pick[s][i] = 1'b1;
        end
      end
      fill_enable[s] = fill_pick[s] != '0 && !read_issue;
      fill_group[s] = 1'b0;
      fill_addr[s] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (fill_pick[s][i]) begin
          fill_group[s] = group[i];
          fill_addr[s] = bank_addr[i];
        end
      end
    end
  end

  // The side is chosen by a mux, not an index, because an empty entry holds an unknown word
  // in four-state simulation and an index by it would make the result unknown.
  for (genvar i = 0; i < DEPTH; i++) begin : g_fill_issue
    assign fill_issue[i] = side[i] ? fill_pick[1][i] && fill_enable[1]
                                   : fill_pick[0][i] && fill_enable[0];
  end

  // DRAIN SELECT
  // One full entry per side and cycle, from either group with group 0 first, on a macro pair
  // that neither the read nor the fill of this cycle uses. The candidate of each side and group
  // is picked from registers, so that the read of the cycle only enables it.
  logic [DEPTH-1:0] drain_pick [2][2];
  logic [7:0]       pick_addr [2][2];
  logic             pick_valid [2][2];
  logic             macro_free [2][2];
  logic [1:0]       drain_upper;
  logic [DEPTH-1:0] drained;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int g = 0; g < 2; g++) begin
        drain_pick[s][g] = '0;
        for (int i = DEPTH - 1; i >= 0; i--) begin
          if (full[i] && !busy[i] && side[i] == 1'(s) && group[i] == 1'(g)) begin
            drain_pick[s][g] = '0;
            drain_pick[s][g][i] = 1'b1;
          end
        end
        pick_valid[s][g] = drain_pick[s][g] != '0;
        pick_addr[s][g] = '0;
        for (int i = 0; i < DEPTH; i++) begin
          if (drain_pick[s][g][i]) begin
            pick_addr[s][g] = bank_addr[i];
          end
        end
        macro_free[s][g] = !(read_issue && (GROUPS == 1 || read_group == 1'(g)))
                           && !(fill_enable[s] && (GROUPS == 1 || fill_group[s] == 1'(g)));
      end
      drain_upper[s] = GROUPS == 2 && !(pick_valid[s][0] && macro_free[s][0]);
      drain_enable[s] = drain_upper[s] ? (pick_valid[s][1] && macro_free[s][1])
                                       : (pick_valid[s][0] && macro_free[s][0]);
      drain_group[s] = drain_upper[s];
      drain_addr[s] = pick_addr[s][drain_upper[s]];
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_drained
    assign drained[i] = side[i] ? drain_enable[1] && drain_pick[1][drain_upper[1]][i]
                                : drain_enable[0] && drain_pick[0][drain_upper[0]][i];
  end

  // Each group's macros take their own candidate's word, so the write data does not wait for the
  // group choice, which follows the read of the cycle.
  for (genvar g = 0; g < 2; g++) begin : g_drain_group
    for (genvar s = 0; s < 2; s++) begin : g_drain_side
      logic [119:0] word;

      always_comb begin
        word = '0;
        for (int i = 0; i < DEPTH; i++) begin
          if (drain_pick[s][g][i]) begin
            word = word | entry_data[i];
          end
        end
      end

      assign drain_data[g][s] = word;
    end
  end

  // ALLOCATION
  // Below four entries a beat may also take an entry that drains in the same cycle, since the
  // drain reads the old contents and the new word lands at the same edge. Two entries could not
  // otherwise keep a row of unaligned beats at one a cycle. Larger buffers leave this out,
  // because it puts the drain select in front of the merge.
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] last_free;
  logic             any_free;
  logic             two_free;
  logic             new0;
  logic             new1;
  logic             take;
  logic [DEPTH-1:0] alloc0;
  logic [DEPTH-1:0] alloc1;
  logic [DEPTH-1:0] allocated;
  logic [DEPTH-1:0] sel0;
  logic [DEPTH-1:0] sel1;
  logic [DEPTH-1:0] written;

  assign free = DEPTH < 4 ? ~valid | (drained & ~hit0 & ~hit1) : ~valid;
  assign any_free = free != '0;

  always_comb begin
    two_free = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      first_free[i] = free[i];
      last_free[i] = free[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i && free[j]) begin
          first_free[i] = 1'b0;
          two_free = two_free || free[i];
        end
        if (j > i && free[j]) begin
          last_free[i] = 1'b0;
        end
      end
    end
  end

  assign new0 = write_need0 && hit0 == '0;
  assign new1 = write_need1 && hit1 == '0;
  assign write_ready = (!new0 && !new1) || (new0 != new1 && any_free) || two_free;
  assign take = write_valid && write_ready;
  assign alloc0 = (take && new0) ? first_free : '0;
  assign alloc1 = (take && new1) ? (new0 ? last_free : first_free) : '0;
  assign allocated = alloc0 | alloc1;
  assign sel0 = (take && write_need0) ? (hit0 | alloc0) : '0;
  assign sel1 = (take && write_need1) ? (hit1 | alloc1) : '0;
  assign written = sel0 | sel1;

  // FORCED LEAVE
  // With no room for a waiting beat and nothing on its way out, the oldest partial entry is
  // filled from the bank so that it can leave. Partial entries that no beat has touched for
  // three cycles, such as the ends of a row, are also sent out while fewer than two entries are
  // free, since they would otherwise hold a sequential row down to one beat every second cycle.
  logic [DEPTH-1:0]      partial;
  logic [DEPTH-1:0]      stale;
  logic [DEPTH-1:0][1:0] idle;
  logic [DEPTH-1:0]      oldest;
  logic [DEPTH-1:0]      oldest_stale;
  logic [DEPTH-1:0]      victim;
  logic                  leaving;
  logic                  filling;
  logic                  force_leave;
  logic                  flush;

  assign partial = valid & ~full & ~want_fill & ~busy;
  assign leaving = (valid & (full | want_fill | busy)) != '0;
  assign filling = (valid & (want_fill | busy)) != '0;
  assign flush = take && write_last;

  for (genvar i = 0; i < DEPTH; i++) begin : g_age
    logic [DEPTH-1:0] earlier;  // entries taken before entry i

    for (genvar j = 0; j < DEPTH; j++) begin : g_other
      assign earlier[j] = j != i && older[j][i];
    end

    assign stale[i] = partial[i] && idle[i] == 2'd3;
    assign oldest[i] = partial[i] && (partial & earlier) == '0;
    assign oldest_stale[i] = stale[i] && (stale & earlier) == '0;
  end

  always_comb begin
    force_leave = 1'b0;
    victim = '0;
    if (write_valid && !write_ready && !leaving) begin
      force_leave = 1'b1;
      victim = oldest & (~oldest + 1'b1);
    end else if (!two_free && stale != '0 && !filling) begin
      force_leave = 1'b1;
      victim = oldest_stale & (~oldest_stale + 1'b1);
    end
  end

  // ENTRY CONTROL
  logic [DEPTH-1:0]            valid_next;
  logic [DEPTH-1:0][DEPTH-1:0] older_next;

  assign valid_next = allocated | (valid & ~(drained & ~written));

  for (genvar i = 0; i < DEPTH; i++) begin : g_order
    for (genvar j = 0; j < DEPTH; j++) begin : g_pair
      if (i == j) begin : g_self
        assign older_next[i][j] = older[i][j];
      end else begin : g_other
        assign older_next[i][j] = allocated[j] ? (valid[i] && !allocated[i]) || (alloc0[i] && alloc1[j])
                                : allocated[i] ? 1'b0
                                : older[i][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      want_fill <= '0;
      fill_sent <= '0;
      fill_due <= '0;
      older <= '0;
      idle <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (written[i]) begin
          idle[i] <= 2'd0;
        end else if (idle[i] != 2'd3) begin
          idle[i] <= idle[i] + 2'd1;
        end
      end
      valid <= valid_next;
      want_fill <= valid_next & ((want_fill & ~fill_issue & ~allocated)
                                 | {DEPTH{flush}}
                                 | (force_leave ? victim : '0));
      fill_sent <= fill_issue;
      fill_due <= fill_sent;
      older <= older_next;
    end
  end

  // ENTRY STORAGE
  logic [10:0] start0;

  assign start0 = 11'(write_word0) * 11'd12;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [119:0] fill_word;
    logic [119:0] data_next;
    logic [11:0]  mask_next;

    // The gate opens on the port's valid, not on the entry's own select: the select waits for
    // the beat's word split and the allocation, and the entry's registers hold their contents
    // in a cycle in which they are clocked without being written or filled.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid || fill_due[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    assign fill_word = bank_data[side[i]];

    // Beat samples win over fill samples, which only go where the mask is still clear.
    always_comb begin
      for (int k = 0; k < 12; k++) begin
        if (sel0[i] && write_mask0[k]) begin
          data_next[10*k +: 10] = write_data0[10*k +: 10];
        end else if (sel1[i] && write_mask1[k]) begin
          data_next[10*k +: 10] = write_data1[10*k +: 10];
        end else if (fill_due[i] && !entry_mask[i][k]) begin
          data_next[10*k +: 10] = fill_word[10*k +: 10];
        end else begin
          data_next[10*k +: 10] = entry_data[i][10*k +: 10];
        end
      end
    end

    assign mask_next = (allocated[i] ? 12'd0 : entry_mask[i])
                       | (sel0[i] ? write_mask0 : 12'd0)
                       | (sel1[i] ? write_mask1 : 12'd0)
                       | (fill_due[i] ? 12'hfff : 12'd0);

    logic [119:0]        data_q;
    logic [11:0]         mask_q;
    logic [ROW_BITS-1:0] row_q;
    logic [6:0]          word_q;
    logic [6:0]          prev_q;
    logic [10:0]         start_q;

    always_ff @(posedge entry_clk) begin
      data_q <= data_next;
      mask_q <= mask_next;
      if (alloc0[i]) begin
        row_q <= write_row;
        word_q <= write_word0;
        prev_q <= write_word0 - 7'd1;
        start_q <= start0;
      end else if (alloc1[i]) begin
        row_q <= write_row;
        word_q <= write_word1;
        prev_q <= write_word0;
        start_q <= start0 + 11'd12;
      end
    end

    assign entry_data[i] = data_q;
    assign entry_mask[i] = mask_q;
    assign entry_row[i] = row_q;
    assign entry_word[i] = word_q;
    assign entry_prev[i] = prev_q;
    assign entry_start[i] = start_q;
  end

  // READ SNAPSHOT
  // Entries are matched on the read position directly, against the start of their word, so the
  // lookup does not wait for the division in the read path.
  logic [DEPTH-1:0]       look0;
  logic [DEPTH-1:0]       look1;
  logic [DEPTH-1:0][11:0] distance;

  for (genvar i = 0; i < DEPTH; i++) begin : g_look
    assign distance[i] = {1'b0, lookup_x} - {1'b0, entry_start[i]};
    assign look0[i] = valid[i] && entry_row[i] == lookup_row
                      && distance[i][11:4] == 8'h00 && distance[i][3:0] < 4'd12;
    assign look1[i] = valid[i] && entry_row[i] == lookup_row
                      && distance[i][11:4] == 8'hff && distance[i][3:2] != 2'b00;
  end

  always_comb begin
    lookup_mask0 = '0;
    lookup_data0 = '0;
    lookup_mask1 = '0;
    lookup_data1 = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (look0[i]) begin
        lookup_mask0 = lookup_mask0 | entry_mask[i];
        lookup_data0 = lookup_data0 | entry_data[i];
      end
      if (look1[i]) begin
        lookup_mask1 = lookup_mask1 | entry_mask[i];
        lookup_data1 = lookup_data1 | entry_data[i];
      end
    end
  end

  // DRAIN HOLD
  // The read port gives up at most every second cycle, and only when an entry is waiting for
  // a bank, so reads cannot starve and drains cannot stall for ever.
  logic drain_wait;
  logic fill_wait;

  assign drain_wait = (full & ~busy & ~drained) != '0;
  assign fill_wait = (fill_candidate & ~fill_issue) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= !hold && ((!two_free && drain_wait) || fill_wait);
    end
  end

endmodule
