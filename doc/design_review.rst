Pinnacle-CTX design review
==========================

The plan was reviewed before design work against the requirements alone, for faults in ordinary
operation, at limits, in errors and mode changes, and against the budgets. A second review of the
plan followed, on the same terms. Each row gives a failing case that was shown on the plan, its
severity, the fix that the specification now carries (or the reason for none), and the bench run or
flow step that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A CDEF write to row 1 word 2 waits in the gather buffer while a read of the same samples
       arbitrates. The entry drains before the read's merge stage, which then finds no entry and
       returns the old samples. A write accepted one cycle after the read could also be merged into
       it.
     - high
     - The read copies the data and masks of the gather entries of its two words in the cycle it
       drives the SRAMs, and an entry leaves only when its SRAM write is taken. A beat reaches the
       gather buffer before a read accepted in the next cycle issues.
     - ``+test=order``: write and read of the same samples in one cycle and one cycle apart, both
       orders, with and without a drain between.
   * - DR2
     - Column 0 is held after row 5 but its deblocking keeps writing row 5's seam words into
       ``seam0_w`` while column 1 still reads row 4 there. A reader can also read a row before it
       is written.
     - high
     - Row-level flow control per seam SRAM: ``rw_last`` ends a writer's row and ``lr_req_last`` a
       reader's. A full flag per SRAM makes the two waits exclusive.
     - ``+test=seam``: two neighbouring columns at random relative delays, writer ahead and reader
       ahead, every seam read checked, and a check that ready and open are never both low.
   * - DR3
     - Column 0 accepts a request with ``ctx_req_sbrow_end`` in cycle 0, and the hold crosses both
       levels and reaches ``ctx_req_ready`` in cycle 3 or 4, so requests of row r+1 are accepted
       before the neighbour has finished row r.
     - medium
     - The partition stops accepting context requests from the cycle after an accepted
       ``ctx_req_sbrow_end`` and resumes after a ``seq_go`` pulse.
     - ``+test=seq``: row r+1 requests offered every cycle after a row end while the neighbour is
       in row r, and an assertion that none is accepted early.
   * - DR4
     - The kit's ``fakeram_256x64`` model ORs a write into the word, so 0x155 rewritten to 0x2AA
       reads 0x3FF, and the two ``fakeram7`` shapes have no model.
     - medium
     - Plain-write models of all three shapes, unknown when idle; read registers load only in the
       cycle after their access.
     - ``+test=pixel``, ``+test=ctx``, ``+test=seam``: a word rewritten with fewer ones set and read
       back on every shape; the gate-level runs use the same models.
   * - DR5
     - Columns 0 to 2 are enabled and ``core_rst_n`` pulses alone mid-frame. The core copies reset
       but nothing is sent again, so pacing is lost or column 2 waits for ever. An APB reset alone
       leaves readback at defaults while the core runs with the old values.
     - high
     - The core copies reset to all columns disabled, the APB side sends the whole configuration
       again when the core leaves reset, and an APB reset sends its defaults.
     - ``+test=reset_core``, ``+test=reset_apb``: each reset alone in mid-traffic, ports stop and
       resume as specified, readback matches the core.
   * - DR6
     - A beat to row 3 at x = 1530 with 12 samples writes word 128 at bank address 256, which wraps
       to luma row 0, and reads near x = 1530 fetch the wrapped word.
     - medium
     - Samples at or past the width limit are dropped on write with an error event and read as zero,
       and no word past the last word of a row is read.
     - ``+test=errors``: the row end and past the tile width on every logical row, no other row
       changes, error bits set.
   * - DR7
     - A core reset comes while the APB side captures held status data. The held register clears
       asynchronously to ``apb_pclk`` and the capture takes a mixed value.
     - medium
     - Only the request, acknowledge and state flops of a crossing take a reset, and held data has
       none.
     - ``+test=reset_both``: each reset applied in each cycle of a transfer, the captured value
       checked.
   * - DR8
     - At about 1.7 W/mm2 in a partition and 2.6 W/mm2 over the stripe banks, one source point per
       bump every 40 um gives 1.8% to 2.9% of drop at the top, over its share.
     - medium
     - 0.4% for a partition and 1.6% for the top, bumps every 40 um or closer, each modelled as
       points on the M9 straps under its pad.
     - sign-off ``ir`` at both levels with the stated bump sources (after routing).
   * - DR9
     - The top's M7 to M9 straps cross the north-east keep-out, which admits no wire.
     - medium
     - No grid layer enters the keep-out and no bump lies in it.
     - ``check-floorplan-early-pinnacle_ctx`` in CI fails on any cell, row or grid shape of the
       top's floorplan in the keep-out. The final check adds the signal wires.
   * - DR10
     - A context output that uses its whole partition budget leaves too little for the top's port
       buffer, so the flat path needs up to 1,000 ps against 970.
     - medium
     - Partition budgets add the top buffer's delay at the limit's load and the skew between the
       levels.
     - Flat timing across both levels at the slow and fast corners in both modes (after routing).
   * - DR11
     - A core sized from the first synthesis ends between 51.7% and 54.2% utilization, since cell
       area grows 8 to 24% to routing, and a late resize moves the top's outline.
     - medium
     - The partition core is sized again from the first routed partition, and the top floorplan
       takes every dimension from the partition's LEF.
     - The utilization script on the final partition; the top floorplan built from the partition
       LEF.

Also stated after this review: no context request is accepted in the cycle after an update, and the
forwarding match falls in the cycle of the request's own SRAM access.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - The CDEF gather buffer is full of partial entries, one of them row 1 word 0. A read of row 1,
       x = 0 is accepted in cycle 0 and a beat to the same samples in cycle 1. The read loses its
       bank to drains for three cycles while the beat merges into the pending entry, and the read
       then copies the entry with the new samples.
     - high
     - Reads never wait for drains once issued. Acceptance counts order reads and beats at each
       pixel buffer: a read issues only after older beats have entered, and a beat enters only
       after older and same-cycle reads have issued.
     - ``+test=order``: full gather buffer, read, then a beat to the same samples; the read returns
       the old samples.
   * - SR2
     - Column 1's last seam read of row r is accepted in cycle 0, and the top sees ``rd_last`` only
       in cycle 2, so the first seam read of row r+1, accepted in cycle 1, reads row r's word.
     - high
     - The partition closes the side when the last read issues and reopens it once
       ``seam_*_rd_open`` has been seen low and then high. The top holds ``rd_open`` low for at
       least one cycle after each ``rd_last``.
     - ``+test=seam``: the next row's first read offered in the cycle after a row's last read.
   * - SR3
     - Columns 2 and 3 are disabled. Column 1's east seam writes of row 1 wait for ever for column 2
       to end its reads of row 0, and the in-order row write port stops all of column 1's writes.
     - high
     - A disabled neighbour counts as missing: writes towards it are taken and dropped, reads return
       zero and stay open, and the seam error bit is raised.
     - ``+test=seam``: two columns enabled, east seam traffic of the last one, no hang.
   * - SR4
     - The last tile column of an odd-width frame is 1,535 samples wide, so the interleaved chroma
       row has 1,536 samples, and the rule that every sample at or past ``cfg_tile_width`` is out of
       range drops Cr767.
     - medium
     - Chroma rows end at the width rounded up to even.
     - ``+test=errors``: width 1,535, the last chroma sample written and read back.
   * - SR5
     - After an APB reset alone in mid-frame, software programs the columns again and starts a
       frame, which clears only the sequencer, so ``seam0_w`` stays full with the old row 5 and
       column 1's left copies keep old values.
     - medium
     - Frame start also clears the seam row state, held seam writes and, through the new partition
       input ``seq_frame_start``, the left-context copies and closed seam sides.
     - ``+test=reset_apb``: frame start after an APB reset in mid-frame; seam and left-context reads
       of the new frame checked.

Found in verification
---------------------

These faults were shown in verification against the specification and the RTL, and VF6 in the
review of VF4 and VF5. Each changed the specification, so VF1 to VF5 were reviewed like the rows
above. VF6's rule was checked only by the review's own model.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - VF1
     - An APB access whose setup phase falls in the first ``apb_pclk`` cycle after
       ``apb_presetn`` rises completes while the register file is still held by its reset
       synchronizer: a read of ``ID`` returns zero and a write of ``CTRL`` is lost.
     - medium
     - ``apb_pready`` is low while the register file is in reset, and an access whose setup phase
       fell in reset is taken in its first access cycle after it.
     - ``+test=reset_apb``: an access in the first cycle after the reset, checked.
   * - VF2
     - Columns 0 and 1 each offer the seam writes of superblock row r+1 ahead of a stripe write
       that one of their own restoration row reads of row r waits for. Each seam write waits for
       the other column's seam reads of row r, which wait behind that row read, and neither column
       finishes.
     - high
     - No change to the design: the port order and the one-row seam SRAMs make it inherent. The
       interface states the usage rule that each column ends its restoration seam reads of a row
       before it offers the seam writes of the next.
     - ``+test=seam`` keeps the rule; the rule is in the integration notes.
   * - VF3
     - With ``GATHER_DEPTH`` at 2, a writer that puts two rows in turn at unaligned positions, one
       beat offered every cycle, gets 40 beats accepted in 352 cycles: the two entries hold the
       two rows' partly written words, so every beat that opens a word makes an entry leave by
       read, merge and write.
     - high
     - ``GATHER_DEPTH`` is 4, the plan's value. The interface states the throughput rule that
       holds at that depth; rows written in turn in short runs stay below one beat a cycle.
     - ``+test=pixel``: seven writer patterns on both pixel buffers, with and without reads, timed
       from the 21st beat.
   * - VF4
     - Columns 0 and 1 each have a seam read of the other's row 0 ahead of a stripe read at the
       restoration port, and a stripe beat ahead of its seam word at the row write port. Each
       stripe beat waits for the stripe read behind the closed seam read, so neither seam word
       reaches the top, neither side opens, and the block stops, although both columns keep the
       usage rule.
     - high
     - The restoration port holds ``lr_req_ready`` low while a seam read waits for its side, so no
       read is accepted behind a waiting seam read and no row write beat waits for one.
     - ``+test=seam_deadlock`` and ``+test=seam_random``.
   * - VF5
     - Both resets are held for their minimum length from power-up, the core is released first, and
       the start state is random. The core's configuration receiver leaves reset while the APB
       side's request flop, not yet reset, is still seen high, captures the random held word, and
       runs columns enabled under a configuration that was never written until the default
       transfer arrives.
     - high
     - The minimum length of ``core_rst_n`` is 16 ``core_clk`` cycles, so the receiver leaves reset
       only after it has seen the request low.
     - The four-state check, power-up case, and a bench power-up run.
   * - VF6
     - Found in the review of VF4. Columns 0 and 1 enabled, first row after a frame start. Each
       column reads its real side's row 0 to its last read and then offers the first real-side
       seam read of row 1, ahead of its last seam read of row 0 towards the missing side. The row 1
       read waits for its side and holds the port, so the missing-side read is never accepted, the
       usage rule keeps each column's row 1 seam writes back, and neither side opens. With two or
       more reads behind a waiting seam read the design stopped in the same way before VF4, since
       its input stage holds two reads.
     - medium
     - Usage rule: a column ends its seam reads of a row on both sides before it offers a seam read
       of the next row.
     - ``+test=seam_random`` keeps the rule. The review's model (two columns, two rows, one word a
       row, kept outside the repository) found no deadlock with it.
