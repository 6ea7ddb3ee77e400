Pinnacle-CTX specification
==========================

Pinnacle-CTX is the superblock context and loop-filter line-buffer store of a 6K AV1 decoder. It
serves four tile-column pipelines, each up to 1,536 luma samples wide at 10-bit 4:2:0. Each pipeline
owns one hardened partition, ``tile_column``, placed four times in the top level ``pinnacle_ctx``
(instances ``u_col0`` to ``u_col3`` from west to east). The top adds the APB register file, the seam
buffers of the three tile-column boundaries and the row sequencer. The block is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) on the memory release that withdraws the 256x128 single-port SRAM.

The ports, registers and ordering rules are in the Pinnacle-CTX interface document, and the
placement of every logical row in the SRAMs is in the Pinnacle-CTX memory map. This document gives
the structure, the clocking, the floorplan and the budgets behind them.

Technology change
-----------------

The original plan sized the pixel row buffers on the 256x128 SRAM. We rebank every such macro onto
two ``fakeram_256x64`` at the same address, the ``lo`` macro holding bits 63..0 and the ``hi``
macro bits 127..64, which gives twelve per partition. Both macros of a pair are read in the same
cycle and land in one 128-bit bank read register, so every port latency stays as it was. The kit
set-up script builds the run-time platform without any view of the withdrawn shape, and a build
check fails if a netlist names it or any macro outside the three shapes below.

========================= ===================== ======= ============= ===============
Macro                     Use                   Count   Size (um)     Area (um2)
========================= ===================== ======= ============= ===============
``fakeram_256x64``        pixel buffers         48      16.72 x 42.0  702.2 each
``fakeram7_64x256``       above-context bank    4       33.25 x 46.8  1,556.1 each
``fakeram7_128x64``       seam buffers (top)    6       16.72 x 21.6  361.2 each
========================= ===================== ======= ============= ===============

The kit's ``fakeram_256x64`` model ORs a write into the stored word and the two ``fakeram7`` shapes
ship no model, so the project has its own plain-write model of each shape, whose read data is unknown
in a cycle without a read. Each read register therefore loads only in the cycle after its access.

Partition
---------

========================= ======================================================= =================
Unit                      Function                                                Storage
========================= ======================================================= =================
``ctx_port``              context request register, response buffer, sequencing   flip-flops
``context_bank``          above context, read-modify-write with forwarding        1 x 64x256
``left_context_store``    two copies of 32 x 32 bits, swapped per superblock      2,048 flip-flops
``row_write_path``        input stage, target decode, width check, realigner      flip-flops
``write_gather`` (x2)     ``GATHER_DEPTH`` entries of 120 bits and a sample mask  flip-flops
``pixel_buffer`` CDEF     two rows above the superblock row, luma and chroma      4 x 256x64
``pixel_buffer`` stripe   two rows each side of the next stripe boundary          8 x 256x64
``read_path`` (x2)        input stage, address, bank read, merge, realign, output flip-flops
``seam_port``             seam writes and reads between the ports and the top     flip-flops
``response_buffer``       read response FIFO with a credit count                  flip-flops
========================= ======================================================= =================

``GATHER_DEPTH`` is a parameter of ``tile_column`` from 2 to 8 and is never overridden at an
instance. Its value is set from the first synthesis (see the run records).

Context bank
~~~~~~~~~~~~

The SRAM has no write mask, so every update reads its word first. A request accepted in cycle 0 is
in the input register in cycle 1, drives the SRAM address in cycle 1 and makes its forwarding match
in that cycle. In cycle 2 the SRAM data, or the forwarded word, is merged under the update's field
mask and captured in the write-back register. A read's word is captured in the result register
instead and reaches the pins in cycle 4. The write-back register writes the SRAM in the first cycle
in which no request uses it.

No request is accepted in the cycle after an update. This leaves the SRAM idle two cycles after each
update, which writes the previous write-back before the next merge reloads the register, and it
puts every later request's forwarding match in a cycle in which the merged word is already in the
write-back register. Every request therefore sees every update accepted before it. Updates sustain
one every two cycles and reads one every cycle.

Pixel buffers
~~~~~~~~~~~~~

Row writes enter a two-entry input stage. The realigner rotates a beat of up to twelve samples into
word position, so that it can touch two words, and the gather buffer merges it into entries tagged
by row and word, with a sample mask. A full entry is written to its bank in a cycle in which no read
uses the bank, one entry per bank. An entry that must leave before it is full (``rw_last``, or a
beat that finds no free entry) first reads its SRAM word and fills the samples it lacks, so that
samples it does not hold keep their stored value, and then leaves as a full entry.

A read drives both banks in its issue cycle and takes a copy of the data and masks of the gather
entries of its two words in the same cycle. The bank read registers take the SRAM data one cycle
later, the merge and realign stage overlays the copy, and the response buffer takes the result, so a
read accepted in cycle 0 has its data at the pins in cycle 5. An entry leaves the gather buffer only
at the edge at which the SRAM takes its write, in a cycle in which that bank has no read, so an entry
is always either in the copy or in the SRAM.

Order between the row write port and each read port is kept by acceptance counts. A read issues
only after every beat accepted before it has left the input stage, and a beat enters a pixel
buffer's gather only after every read of that buffer accepted before or with it has issued. A read
that issues in the same cycle counts for the beat, which keeps one access a cycle with reads and
writes offered together. A held read therefore never takes samples from a beat accepted after it,
which was the failing case of the second review (see the design review).

While a complete entry waits for its bank with fewer than two entries free, or a fill waits for a
bank, the read port is held for one cycle in two, which gives drains and fills their SRAM cycles
without stopping reads.

Samples at or beyond the width limit are out of range: a luma row ends at ``cfg_tile_width`` and a
chroma row at ``cfg_tile_width`` rounded up to even, since an odd luma width still has
``(width + 1) / 2`` Cb and Cr samples. Both limits are capped at 1,536. A write drops its
out-of-range samples and raises an error event, a read returns zero for them, and no bank is read for
a word past the last word of the row, so that no address wraps into another row.

Top
---

========================= ======================================================= =================
Unit                      Function                                                Storage
========================= ======================================================= =================
``apb_regfile``           APB slave, configuration and status registers           flip-flops
``handshake_source``,     four-phase crossings of configuration and status        flip-flops
``handshake_dest``
``core_config``           core copies of the configuration, frame start, errors   flip-flops
``seam_buffer`` (x3)      one boundary, row-level flow control                    2 x 128x64
``row_sequencer``         superblock-row counts and ``seq_go``                    flip-flops
``reset_sync`` (x2)       reset synchronizer and first pipeline stage             flip-flops
``reset_stage`` (x11)     last core reset stage, one copy per region              flip-flops
``control_stage`` (x8)    registered configuration copy, one per region           flip-flops
========================= ======================================================= =================

Each seam SRAM holds one superblock row of one side of a boundary. Its flow control is one flag: a
writer's words are taken while the row is not full, the writer's ``rw_last`` word makes it full when
it is written, and the reader's ``lr_req_last`` read empties it. So the writer's row r+1 waits for
the reader's end of row r, the reader's row r waits for the writer's end of row r, and exactly one
side can go on at any time. The partition closes its side as soon as its last seam read of a row
issues, because the top sees that read only two cycles later.

A disabled neighbour counts as missing: its side takes and drops writes and returns zero to reads,
so that a narrow frame on fewer columns does not hang the enabled ones. Frame start clears the seam
row state, held seam writes, the left-context copies and the sequencer, so that a frame started after
an APB reset begins clean.

Clocks and resets
-----------------

====================== =========== ============ ================================================
Clock                  ``func``    ``shift``    Reaches
====================== =========== ============ ================================================
``core_clk``           1.0 ns      10 ns        every partition, seam buffers, sequencer, core
                                                configuration
``apb_pclk``           5.0 ns      10 ns        the APB register file and its crossing halves
====================== =========== ============ ================================================

``core_clk`` enters on the west edge, runs along the top's band and reaches each partition's clock
pin at the middle of its north edge. The top's tree is balanced against the insertion delay that
each partition's timing view gives. SRAM clock pins hang on the register tree. ``apb_pclk`` clocks
only the APB register file and the APB halves of the crossings, at the west end of the band.

Configuration crosses to the core, and status back, by a four-phase request and acknowledge
handshake. The request and the acknowledge each pass a two-flop ``sync_cell``, and the data are
held in a register without reset for the whole transfer, so a reset of the sending side cannot
change them while the other side captures. The crossing paths are bounded to one core period
(``set_max_delay -ignore_clock_latency`` of 1.0 ns with the hold check removed), which is less than
the two destination cycles that the handshake gives the held data.

Each top reset is synchronized once in its own domain. The core reset is then pipelined by two
stages to every partition, which registers it once more, so all four leave reset in one cycle. The
second stage is a separate register in each region of the band (configuration, sequencer, each seam
pair, each partition and each edge of the row), because one reset net across the 630 um band does
not settle within a cycle. Frame start, the enables and the widths likewise reach the sequencer, each
seam pair and each partition through a register of their own, so every load sees a transfer one
cycle after ``core_config`` takes it, and all loads in the same cycle.

The minimum length of ``apb_presetn`` is 8 ``apb_pclk`` cycles and that of ``core_rst_n`` 16
``core_clk`` cycles. Eight cycles cover a cycle lost in the synchronizer, the two pipeline stages,
the partition's reset register, and a handshake caught in any phase (its request, acknowledge and
state flops clear in one cycle of reset). The core reset needs more when both resets fall together
at power-up from a random state, because the core's configuration receiver captures the held word
in its first cycle out of reset whenever its synchronized request is high. The request flop of the
APB side takes its reset on the third ``apb_pclk`` edge after ``apb_presetn`` falls (two
synchronizer flops, then the flop), up to 15 ns after the fall, and the core's two-flop
synchronizer sees it low about 18 ns after the fall. The core reset reaches the receiver after four
``core_clk`` edges (two synchronizer flops, the pipeline stage and the stage of its region), so with
16 cycles the receiver leaves reset about 20 ns after the fall, once the request has been seen low.
A shorter core reset lets the receiver take a random word and enable columns under a configuration
that was never written, until the default transfer arrives. In ``test_mode`` the synchronizers are
bypassed.

Test
----

Every flip-flop is a scan flip-flop (ASAP7 ``SDFHx1``). Each partition has eight chains of about
1,100 flops and the top two, one for each clock domain, so no chain changes clock and no lockup
latch is needed. No chain ends on a synchronizer's first stage. Clock gates (``ICGx1`` behind
``clock_gate``) enable the left-context fields, the gather entries, the request data registers and
the response buffer's stored entries and output registers, and ``scan_en`` opens every gate.

Floorplan
---------

The top is a 3:1 rectangle with the partitions in a row on the south edge.

* A 5 um strip along the south edge holds the top's port buffers. Each column's pins sit straight
  below its partition's pins, in pipeline order from west to east: context, row write, CDEF read,
  restoration read.
* Plain channels of 12 um separate the partitions and hold only wires, buffers and the grid.
* A band about 30 um high above the partitions holds the top's logic. Each seam pair sits above its
  channel, ``seam{b}_w`` pins east and ``seam{b}_e`` pins west, facing the seam logic above the
  channel. The APB register file, the synchronizers and the clock root are at the band's west end
  and the sequencer near the middle.
* APB, clocks, resets, ``test_mode`` and ``scan_en`` enter on the west edge within the band. Each
  partition's scan pins are on its north edge.
* The process monitor's keep-out at the north-east corner, a sixth of the width by a third of the
  height, admits no cell, macro or wire of this block and no grid shape. The east sixth below it
  holds decap and fill only.

Inside a partition, from west to east: the context SRAM (mirrored, pins east) above the context port
with the left-context store beside it, CDEF bank E (pins east) and bank O (pins west) facing one
channel above the CDEF port, and stripe bank E (pins east) and bank O (pins west, on the east edge)
facing one channel above the restoration port. The ``lo`` macro of each pair is below its ``hi``,
with the bank read register at their joint. A south strip of about 25 um holds the port registers
and response buffers under the port pins. Every macro is R0 or MY, so its pins stay on M4 along a
vertical edge.

Sizes
~~~~~

========================================= ============= =============================================
Quantity                                  Value         Derivation
========================================= ============= =============================================
Cells, partition (plan)                   about 52,000  first synthesis at ``GATHER_DEPTH`` 4 (below)
Cells, top's own logic (plan)             about 3,700   first synthesis of the top (below)
Macro area, partition                     9,983 um2     12 x 702.2 + 1,556.1
Cell area, partition (plan)               5,200 um2     from the first synthesis, after scan and repair
Core area, partition                      28,700 um2    (9,983 + 5,200) / 0.53
Core outline, partition                   140 x 205 um  0.67 wide for each unit of height (below)
Partition row width                       596 um        4 x 140 + 3 x 12
Die height                                about 242 um  5 strip + 205 partition + 30 band + margins
Die width                                 about 727 um  3 x height; the partition row fits in 5/6 of it
Keep-out                                  121 x 81 um   width / 6 by height / 3
Seam macro area, top                      2,167 um2     6 x 361.2
========================================= ============= =============================================

The east sixth of the die is taken by the keep-out down to a third of the height and holds no
partition below it, so the four partitions and three channels share five sixths of the width. The
partition's aspect follows from that and from the 53% utilization (standard cells without fill and
decap, plus macros, over the core, within a point). Cell area grows 8 to 24% from the scan netlist to
routing, so the core is sized again from the first routed partition, and the top floorplan takes
every dimension from the partition's LEF.

The statement of work estimated 26,000 cells a partition and 10,000 in the top. Those were
estimates, and the first synthesis replaced them as the plan. ``GATHER_DEPTH`` 4 is the smallest
depth that keeps one 12-sample access a cycle for the deblocking writer's patterns, since at depth 2
the bench took 352 cycles for 40 beats. At depth 4 the partition maps to 48,058 cells (7adeee7) and
the frozen RTL to 51,904 (6ce5a78, run 19). The difference from the estimate comes mainly from two
sources:

* about 9,500 flops, every one of them a scan flop (eight chains of 1,188 in run 16).
* the wide multiplexers, which the ASAP7 mapping splits into many small cells. The left-context
  store reads its 2,048 flops through a 256-bit 8:1 multiplexer, every response buffer has a read
  multiplexer of its own, and the read merge selects each of the twelve window samples from both
  banks.

The top's own logic maps to about 3,680 cells (Yosys, run 12 at 7016291). Its RTL has not changed
since, and the synthesis of run 18 counts 3,677. Nothing was added to reach the estimate.

The specification's limits set ``cells`` to 52,000 for ``tile_column`` and 4,000 for
``pinnacle_ctx``. The sign-off size check lets the synthesized count grow by half over the entry,
to 78,000 and 6,000. The larger count does not change the macro area, and the core follows the
routed cell area, not the count.

Power and routing
~~~~~~~~~~~~~~~~~

Partitions route signals on M2 to M6 and the top on M2 to M7. M8 and M9 carry only power. The
partition grid has M1 rails, M2 followpins, M5 vertical and M6 horizontal straps, and M5 and M6
straps over every SRAM to reach its M4 supply pins. Its supply pins are the M6 straps. The top grid
adds M7, M8 and M9 straps over the die, outside the keep-out, and joins the partitions at M6.
The top's own rows have M1 and M2 rails and M5 and M6 straps at 1.8 um. In the 5 um port strip
under the partitions every column pin runs straight up on M3 or M5 at 24 to 48 nm pitch, and the
straps' via stacks stood over about a quarter of those pins (the top route's run record, run 32),
so the strip keeps only one VDD and VSS strap pair in each 10.8 um, the pair farthest from the
pins. The strip's rails carry only the port buffers. A rail fed at both ends drops with the square
of its free length: with no strap between the channels (168 um apart) sign-off ``ir`` read 14.4%
at the middle of the strip (run 32), so a free length of 10.8 um leaves about (5.4/78)^2 of that,
0.07%, and the longest gap that the strip keeps (21.6 um, where a pair over a pin is left out)
about 0.28%.

The static drop is judged from bumps on M9, one of each rail every 40 um or closer, each modelled as
points on the M9 straps under its pad, with no bump in the keep-out. Each SRAM counts 3 mW. The 2%
budget of each rail is shared out as 0.4% inside a partition and 1.6% in the top, since the drops
of the two levels add.

We size the top grid from the current that each rail carries with every partition at its sign-off
power. M8 and M9 are drawn at 2.0 um, the widest that the DRC deck allows, so that their pitch is
what we choose. At 0.401 ohm a square such a strap has 0.2 ohm/um.

========================================= ============= =============================================
Quantity                                  Value         Derivation
========================================= ============= =============================================
Rail current, top                         577 mA        403.6 mW at 0.7 V (below)
Rail current, partition                   130 mA        90.83 mW at 0.7 V (run 16)
Current density J over a partition        3.6 uA/um2    130 mA over 156.4 x 231.7 um
Partition step                            168.05 um     partition width and one channel (run 18)
M7 pitch                                  5.421 um      step / 31, near the partition's M6 pitch
M8 pitch, each rail                       6.4 um        two 2.0 um straps and two 1.2 um spaces
M9 pitch, each rail                       16.805 um     step / 10
Bump column pitch, each rail              33.61 um      step / 5, the widest fraction within 40 um
Bump row pitch                            38.11 um      die height 266.76 um / 7
Current a bump                            4.6 mA        J x 33.61 x 38.11 um
M9 drop between two pads                  0.74 mV       J x 16.8 um x 0.2 ohm/um x (11.06 um)^2 / 2
M8 drop between two columns               0.65 mV       J x 6.4 um x 0.2 ohm/um x (16.8 um)^2 / 2
========================================= ============= =============================================

The top's 403.6 mW is its own sign-off power on run 18 (40.3 mW, the seam SRAMs included) with
each partition's 90.83 mW added. Between two pads of a column a bumped M9 strap is unfed for 22 um,
and carries the current of its 16.8 um share of the rail up to 11 um each way. M8 carries current
sideways for at most half a column pitch to a bumped strap. Together they take about 1.4 mV, or
0.2% of the supply, of the top's 1.6%.

In the sign-off analysis a partition's current enters each of its M6 supply pins at the pin's
middle (43 pins a rail, about 3.0 mA each). The top's worst drop therefore lies on the vertical
middle line of each partition, below M8, and it depends mostly on how far the nearest M7 strap of
the rail lies from that line, because the 0.288 um M6 pin has 1.3 ohm/um. M7 has a whole number of
pairs to each partition step, with one pair centred on every partition middle, and M9 has a pair
centred there too. The grid script takes the middles from the placed partitions, so the pitches
and offsets follow a new partition outline.

The bump map follows the M9 straps. Each rail has a column of bumps on every second M9 strap of its
own, counted from its strap beside the west partition's middle, so a VSS and a VDD column lie 1.6 um
either side of every partition middle. Both rails have seven rows, VDD a quarter and VSS three
quarters of the row pitch above each multiple of it. Pads of neighbouring VDD and VSS columns, whose
straps are 3.2 um apart, are thus staggered by 19 um. A pad is 16 um square. M9 is thin, so one
feed point per bump would overstate the drop, and each pad is modelled as five points 4 um apart
along its rail's strap under the pad. Sites that would touch the keep-out are left empty, which on
run 18's die leaves 160 VDD and 156 VSS pads in 24 columns each. The map is generated from the
top's grid (``scripts/bump_sources.tcl``) into the top's sign-off configuration, and the generator
fails when two columns of a rail are more than 40 um apart or two pads overlap.

The drops below are estimates, since every SRAM counts at 3 mW from a typical-only model. The first
three rows were taken on run 18's routed database with its grid drawn again and each partition at
90.83 mW. The last is sign-off ``ir`` on the top of run 36, routed with the grid of 56335eb and the
port strip's straps of c8d12fc, each partition at its 95.79 mW of run 32.

========================================== ======= ======= ==========================================
Grid and bump map                          VDD     VSS     Worst point
========================================== ======= ======= ==========================================
b67a031, 135 VDD and 112 VSS pads          1.50%   1.73%   VSS 12.1 mV at ``u_col0``'s middle
56335eb, 160 VDD and 156 VSS pads          0.94%   0.91%   6.6 mV and 6.4 mV on a partition middle
56335eb with M8 taken as ideal             0.76%   0.75%   on every partition middle
Run 36, routed (c8d12fc)                   0.99%   0.97%   6.9 mV at ``u_col3``'s, 6.8 mV at ``u_col0``'s
                                                           middle
========================================== ======= ======= ==========================================

The first two rows are the sign-off ``ir`` check run on a copy of the top's configuration that
points at the rebuilt database and adds each partition's power. The third is the same analysis in
OpenROAD with every M8 strap as a source, which leaves the drop from M8 down. On b67a031's grid
the nearest M7 strap of a rail lay 0.1 to 1.8 um from a partition middle, and the drop from M8
down ranged from 0.59% to 1.07% between the partitions.

Budgets
-------

Timing at SS, in ps of the 1,000 ps period: 30 of setup uncertainty (8 for hold), 5% OCV on cells
and nets, and 10% on the SRAMs, whose views are typical only (clock to output 218 becomes 240, setup
50 becomes 55). The critical paths are the SRAM read into the bank read register, the context merge
into the write-back register, x div 12 with bank arbitration to the SRAM address, and the twelve-
sample realign with the gather merge.

Port budgets at the top count from the mean clock arrival at the registers, in ``func``: context
400 ps in and out, row write 450 ps in (``rw_ready`` 450 ps out), CDEF and restoration 500 ps in and
out, APB 2.0 ns, and 500 ps for every other port. In ``shift`` every port has 3.0 ns. A partition
budget adds the top's port buffer at the limit's load (about 30 ps in and 40 ps out from the SS
Liberty) and 30 ps for the clock skew between the top and the partition:

===================================== =========== =========== ================================
Partition port group                  Input (ps)  Output (ps) From
===================================== =========== =========== ================================
context                               460         470         400 + buffer + 30
row write (``rw_ready`` out)          510         520         450 + buffer + 30
CDEF and restoration                  560         570         500 + buffer + 30
seam, from and to the top's SRAMs     600         500         top SRAM timing (below)
control, configuration, seam flow     500         500         top registers
test (``scan_*``, ``test_mode``)      560         570         as the read ports
===================================== =========== =========== ================================

A seam read leaves a partition register, crosses the top's mux and reaches the SRAM's address pins
within one cycle, and the SRAM data returns to a partition register within the next. With 240 ps of
SRAM clock to output and 55 ps of setup, the partition keeps 500 ps for the request and 400 ps for
the returning data, and the top the rest. In ``shift`` every partition port has 3,060 ps in and
3,070 ps out.

Every input has a minimum delay of 0 from the clock arrival of the reference register, and the
input path gets no common-path credit, so its hold check carries the 5% derates on both clock
paths. On a tree of about 440 ps at SS that is about 30 ps, and with the 8 ps of hold uncertainty
and the flop's hold time each input bit needs 40 to 60 ps of delay before its first register. The
flow builds it from the kit's ``HB4xp67`` hold buffers (67 ps at SS), one a bit, since three
``BUFx2`` a bit crowded the 256 context request pins (runs 28 and 29). The same derates take about
40 ps from the setup budget of every input, which is what makes ``seq_frame_start`` the critical
input: it clears 2,048 left-context flops within its 500 ps.

Latency
~~~~~~~

================================= ===== ======================================================
Port, class                       L     Stages
================================= ===== ======================================================
restoration, row read             5     input register; address, bank select and issue; SRAM;
                                        bank read register; merge and realign; response buffer
restoration, seam read            5     input register; seam request register; seam SRAM;
                                        seam data register; response buffer
CDEF read                         5     as the row read
context read                      4     input register; address and forwarding match; SRAM
                                        and merge; response buffer
================================= ===== ======================================================

A request accepted in cycle 0 has its data on the output pins in cycle L, with the response ready
held high and nothing older waiting. The read register of each bank takes its 128 bits from two
macros, and nothing can be added to these paths without breaking the bound.

Vt
~~

LVT for flops and clock buffers, SLVT at most 35% of cells.

Sign-off
--------

Each level has its own sign-off configuration, which includes the locked limits of its name. The
partition is signed off first, and the top then takes its GDS, LEF and Liberty. Short scripts of the
project cover what the sign-off command does not measure: utilization, keep-out, channel widths, pin
sides and order, macro orientation, the scan chains by simulation, a four-state reset simulation,
flat timing across both levels, the SLVT share, and the check that no netlist names the withdrawn
shape.

================= =============================== ============================================ ======================
Check             Target                          Measures                                     Fails when
================= =============================== ============================================ ======================
flat timing       ``check-flat-timing``           worst setup and hold of the top with its     any slack is negative
                                                  four partition copies, from both levels'
                                                  final netlists and extracted parasitics,
                                                  in func and shift, slow and fast corners
SLVT share        ``check-slvt-LEVEL``            SLVT cells over all standard cells without   over 35%
                                                  fill, decap and taps
utilization       ``check-utilization``           partition standard cells without fill and    outside 52% to 54%
                                                  decap, taps and SRAMs, over the core
clock tree        ``clock-report-LEVEL``          insertion delay and skew at register and     a clock pin's slew
                                                  SRAM clock pins, slew at every pin of the    exceeds an SDC
                                                  tree, per clock, mode and corner             clock-path limit
floorplan         ``check-floorplan-final-LEVEL`` keep-out, channels, pin sides and order,     any item
                                                  macro orientation, routing and grid layers
scan chains       ``scan-shift-LEVEL``            a pattern through every chain of the final   any chain
                                                  netlist, length and inversion per chain
four-state reset  ``xcheck``                      control outputs known after reset (Icarus)   any unknown output
withdrawn shape   ``check-macros``                no netlist names a macro outside the         any other macro
                                                  release's three shapes
================= =============================== ============================================ ======================

At the top, a partition's clock pin counts with the maximum clock-tree path of its timing view
added, since its own registers are not in the top's database. The kit's clock gate disables its
own arc when its test enable is held at 1, so the flat timing and clock scripts read a copy of its
Liberty without that condition, and the registers behind the gates are timed in shift. Hold inside
a partition reads a few ps worse in the flat run than in the partition's own sign-off, so the
partition keeps that margin.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6ce5a78. Its last changes came from the sign-off run of the first
routed partition (see the run record of the RTL freeze):

* Each SRAM group of a pixel buffer takes the write data of its own drain candidate, so the write
  data no longer waits for the group choice, which follows the read of the cycle.
* The oldest response of each read and context port waits in an output register that drives the
  pins. The other entries wait behind it, and the buffers keep their depth of five and six.
* The clock gates of the input stages open whenever a stage is empty or its head leaves, so their
  enables come from the stage's own state and not from the request valid at the pin.
* The merge and realign stage selects each window sample from the bank data with its own side and
  one-hot position, computed a stage earlier, in place of a shifter.

No port latency or throughput changed. A later RTL change needs a reason from a report, a review
or a failing test, and is recorded in the runs.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The routing record's section "Where the row-write seam path runs" (run 32's final database) gives
the reason for two changes. The worst setup path ran from the row-write head in the south strip up
to the write gathers' acceptance logic beside the stripe SRAMs and back down to the head's load
select, about 170 um each way within one cycle (-43.1 ps at SS), and the second worst ended at a
gather entry's clock-gate enable on the same way north (-34.8 ps):

* The row-write head takes the tail when the tail holds a beat and the port's beat otherwise. Its
  clock runs only while it is empty or its beat leaves, and a held tail always stands behind a
  held head, so this is the same choice as before, and the leave decision no longer reaches the
  load select of the head's fields.
* A gather entry's clock gate opens while the write port is valid or a fill lands, in place of
  the entry's own select. The entry's next value is its present one in a clocked cycle in which it
  is neither written nor filled.

No port latency or throughput changed (bench).

A third change answers the response ready of each read and context port. On run 32's final
database the ready from the pin selected the load of every bit of the output register (256 at the
context port) and the credit count, so its buffer tree spread over the register and the count:
``cdef_rsp_ready`` into the credit count read -27.5 ps and ``ctx_rsp_ready`` into the output
register -14.9 ps at SS. At the top the same pins had the narrowest window of all inputs: on run
42 (the top rebuilt in a scratch folder with views that carry the partition's own variation) they
missed setup at SS by up to 32 ps and hold at FF by up to 10 ps.

* The two oldest responses wait in two output registers, and a two-way select drives the pins from
  the one that the select register names. A pop turns the select to the other register; the popped
  register loads again in a later cycle, with an enable made from registered state and the push.
  The ready now reaches the select, the two full flags and the credit count only. The storage
  behind the registers is one entry shorter, so each buffer keeps its depth of five or six.

A fourth change answers the frame start. On run 44's global route the worst setup endpoints were
the enables of the left-context field gates (-39.3 ps at SS): ``seq_frame_start`` arrives at the
end of its 500 ps input budget and fans out to 64 gates and 2,048 flops, one gate copy on the far
side of an SRAM. The detailed route and the ECO's repair left it at -35.6 ps.

* The left-context store registers the frame start and clears its copies from that register, one
  cycle later than before. The interface allows no transfer in flight at a frame start, so only a
  left-context request accepted in the pulse's own cycle can tell, and the interface document
  states what it then sees. The ``+test=ctx`` run checks a read and an update in that cycle and a
  read in the next, and ``+test=frame_overlap`` runs that part alone.

A fifth change answers a deadlock that the bench showed between two neighbouring columns that keep
the usage rule (VF4 in the design review, and the run record of the seam deadlock and power-up
configuration). A row write beat waits for the restoration row reads accepted before it, and a row
read accepted behind a seam read waits until the seam read's side opens, so a column's own seam
word behind the beat never reached the neighbour that would open that side.

* The restoration port holds ``lr_req_ready`` low while the read at the head of its input stage is
  a seam read whose side is closed. The condition comes from the head's registers and the side
  state inside the partition, so no read is accepted behind a waiting seam read.

No port latency changed (bench). A seam read on an open side issues in the cycle it reaches the
head, so the port still accepts a read in that cycle.
