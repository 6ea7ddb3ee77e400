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
