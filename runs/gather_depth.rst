Gather depth from the first synthesis
=====================================

The plan accepts a gather depth of two to eight entries and asks for the one that brings the
partition nearest 26,000 cells. We synthesized ``tile_column`` with the project's flow settings
(slang front end, LVT first, no adder map, ``-noabc``) at three depths, each with
``VERILOG_TOP_PARAMS`` in a build folder of its own, on the RTL of commit 7adeee7 with the
constant-table divider in ``sample_position``.

============ ========= ================= ===================== ==================
Depth        Cells     Cell area (um2)   Sequential area (um2) Total area (um2)
============ ========= ================= ===================== ==================
2            40,024    5,423             2,563                 15,203
4            48,058    6,413             2,711                 16,193
8            63,988    8,207             3,163                 17,987
============ ========= ================= ===================== ==================

Cell area is the Yosys total less the SRAMs' Liberty area (9,780 um2). Each entry costs about
4,000 cells, mostly the tag compare, the merge muxes and the per-entry snapshot selection in both
gather buffers.

We set ``GATHER_DEPTH`` to 2. It is still about 14,000 cells over the plan's 26,000, for three
reasons that no depth removes: the ASAP7 mapping breaks wide muxes into many small cells (the
2,048-flop left-context store alone reads through a 256-bit 8:1 mux), the eleven response buffer
entries of 120 and 256 bits have their own read muxes, and every gather word carries a 132-bit
snapshot path to two read ports. The cell area at depth 2, 5,423 um2, is near the plan's 5,200,
so the floorplan and its utilization are not affected.

The bench passes every run at depth 2 (``signoff run --only design,bench``, build/me/top_bench2),
with 1,208 CDEF and 1,304 restoration accesses and 500 context updates per 1,000 cycles.

Depth 2 misses the write throughput
-----------------------------------

The bench later gained checks of the row write port's throughput with the patterns of a deblocking
writer (``+test=pixel``): one row at unaligned positions, two rows in turn at aligned and at
unaligned positions, beats of four and of six samples, each offered every cycle and timed from the
21st beat on, and the same patterns with a read offered in every cycle. At depth 2 the run failed
with 12 errors, on two rows in turn at unaligned positions and on one CDEF row at unaligned
positions with reads (181 accesses in 184 cycles):

::

   BENCH FAIL: 12 errors, after: ERROR 7585.5 ns, cycle 7585: column 0 beat pattern 4 on the
   CDEF buffer: the last 40 beats offered every cycle took 352 cycles

With two entries, two rows' partly written words fill the gather buffer, so every beat that opens a
word makes an entry leave by read, merge and write. The statement of work asks for one access a
cycle on each pixel buffer, so depth 2 cut function to save cells. We set ``GATHER_DEPTH`` to 4,
the plan's value, at which every run passes (``signoff run --only design,bench``, build/me/bench4).

============ ========= ================= ===================== ================
Depth        Cells     Cell area (um2)   Placed WNS (ps)       Placed util (%)
============ ========= ================= ===================== ================
2            40,024    5,423             -48.1 (run 8)         53.16
4            47,947    6,320             -74.5                 52.93
============ ========= ================= ===================== ================

The depth-4 placement is a scratch run of the flow on the working tree (build/me/tc4), whose worst
paths are the same port inputs as at depth 2 (``lr_req_valid`` into ``pixels_accepted``, -74.5 ps,
and ``lr_rsp_ready`` into the response buffer's count, -54.8 ps), with nothing new from the larger
gather buffers. The partition is now about 22,000 cells over the plan's 26,000, and still inside the
locked 52,000.

Rows written in turn in short runs remain slower than one beat a cycle at depth 4. A probe of the
bench that is not among its committed runs switched rows every eleven beats and took 48 cycles for
40 beats (56 at depth 2). The interface now states the rule that holds, and this stays a known
weakness.
