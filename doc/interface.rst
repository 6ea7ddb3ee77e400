Pinnacle-CTX interface
======================

This document gives what is seen at the ports and registers of the two levels, ``tile_column`` and
``pinnacle_ctx``. It is the reference for the testbench and the reference model. Cycle numbers count
``core_clk`` rising edges. A transfer is accepted in cycle 0 when its valid and ready are both high
in that cycle. "Data at the pins in cycle L" means that the response valid is high in cycle L with
the response ready held high, and L is counted from the acceptance cycle.

Conventions
-----------

* Every request and response channel is valid/ready. A valid, once raised, is held with its payload
  until it is accepted. A ready can fall while valid is low.
* Samples are 10 bits. Sample k of a 120-bit bus is in bits ``10k+9..10k``. Bits of a sample word
  above the samples (bits 127..120 of a stored word) are zero.
* A 256-bit context word holds eight 32-bit fields. Field j is in bits ``32j+31..32j``.
* All inputs of ``tile_column`` are synchronous to ``core_clk``. Its ``core_rst_n`` is a synchronous,
  active-low reset.
* SRAM contents are undefined at power-up, and a read of a word that was never written returns an
  undefined value.

Tile column ports
-----------------

Context port
~~~~~~~~~~~~

============================ ===== ============================================================
Port                         Dir   Meaning
============================ ===== ============================================================
``ctx_req_valid``            in    request valid
``ctx_req_ready``            out   request ready
``ctx_req_update``           in    1: update, 0: read
``ctx_req_left``             in    1: left-context store, 0: above-context bank
``ctx_req_addr[5:0]``        in    above: word 0 to 63. Left: word in bits 1..0, bits 5..2 zero
``ctx_req_mask[7:0]``        in    update only: bit j writes field j
``ctx_req_data[255:0]``      in    update only: new fields
``ctx_req_sb_end``           in    last request of a superblock (left-context swap)
``ctx_req_sbrow_end``        in    last request of a superblock row (left clear, sequencer wait)
``ctx_rsp_valid``            out   read response valid
``ctx_rsp_ready``            in    read response ready
``ctx_rsp_data[255:0]``      out   read data
============================ ===== ============================================================

A read returns one response. An update returns none. Responses leave in request order.

Above-context bank. Word 0 to 47 hold the 384 4x4 columns of a 1,536-sample tile, field j of word
w being column ``8w+j``. Words 48 to 63 are ordinary storage. An update writes the fields that its
mask selects and keeps the others. Every read and update sees every update accepted before it, and
none accepted after it.

Left-context store. It holds two copies, A and B, of four words. Reads return the read copy and
updates write the fields that the mask selects in the other copy (the write copy). After an accepted
request with ``ctx_req_sb_end`` set, the copies change roles. After an accepted request with
``ctx_req_sbrow_end`` set, both copies are cleared to zero and A becomes the read copy, whatever
``ctx_req_sb_end`` says. The request that carries either flag is itself served before the change.
A left request with ``ctx_req_addr[5:2]`` not zero uses ``ctx_req_addr[1:0]`` and pulses
``err_event[3]``.

Acceptance. ``ctx_req_ready`` is low:

* from the cycle after ``cfg_enable`` is seen low (the partition registers it) and while the
  partition is in reset;
* in the cycle after an accepted update (above or left);
* from the cycle after an accepted request with ``ctx_req_sbrow_end`` until the cycle after
  ``seq_go`` is seen high;
* while five reads are accepted and their responses not yet taken (the response buffer holds five).

Sequencing. In the cycle after a request with ``ctx_req_sbrow_end`` is accepted, ``seq_row_done`` is
high for exactly one cycle. The sequencer answers within eight cycles of the ``seq_row_done`` pulse
(of the column or of a neighbour) after which the rule of the sequencer section allows the column to
go on. The port then waits for a one-cycle ``seq_go`` pulse, and ``ctx_req_ready`` can be high again
in the cycle after it. A ``seq_go`` that comes while the port is not waiting is ignored.
``seq_frame_start`` also ends the wait, and ``ctx_req_ready`` can then be high in the cycle after
the pulse.

Latency. A read accepted in cycle 0 has its data at the pins in cycle 4. With reads offered in every
cycle and ``ctx_rsp_ready`` high, one read is accepted every cycle. With updates offered in every
cycle, one is accepted every two cycles.

Row write port
~~~~~~~~~~~~~~

======================= ===== ==================================================================
Port                    Dir   Meaning
======================= ===== ==================================================================
``rw_valid``            in    beat valid
``rw_ready``            out   beat ready
``rw_row[3:0]``         in    target, see the table below
``rw_x[10:0]``          in    first sample position, or the seam word in bits 6..0
``rw_count[3:0]``       in    number of samples, 0 to 12 (seam targets: ignored)
``rw_last``             in    pixel rows: flush the gather buffer. Seam: last word of a row
``rw_data[119:0]``      in    sample i of the beat in bits ``10i+9..10i``. Seam: word in bits 59..0
======================= ===== ==================================================================

========== =============================================== ================
``rw_row`` Target                                          Plane
========== =============================================== ================
0          CDEF row 0 (luma y0-2)                          luma
1          CDEF row 1 (luma y0-1)                          luma
2          CDEF row 2 (chroma y0-2)                        chroma
3          CDEF row 3 (chroma y0-1)                        chroma
4 to 7     stripe rows 0 to 3 (luma b-2, b-1, b, b+1)      luma
8 to 11    stripe rows 4 to 7 (chroma b-2, b-1, b, b+1)    chroma
12         west seam (``seam_w_wr_*``)                     seam word
13         east seam (``seam_e_wr_*``)                     seam word
14, 15     illegal: the beat is dropped, ``err_event[1]``
========== =============================================== ================

A pixel beat writes its samples to positions ``rw_x`` to ``rw_x + rw_count - 1`` of the row. A
count of 13 to 15 is illegal: the beat is dropped and only ``err_event[1]`` pulses, even when its
samples reach past the width limit. A count of 0 writes nothing but still flushes when ``rw_last``
is set.

Width limit. A luma row ends at ``min(cfg_tile_width, 1536)`` samples, and a chroma row (Cb and Cr
interleaved) at ``min(cfg_tile_width`` rounded up to even``, 1536)``. Samples at or past the limit
are dropped, the rest of the beat is written, and ``err_event[0]`` pulses once for the beat.

Order. The row write port and the two read ports of a pixel buffer are ordered by acceptance. A read
sees every beat accepted in an earlier cycle and no beat accepted in its own cycle or later, however
long either waits inside the partition. ``rw_last`` makes every partly filled entry of the target
pixel buffer leave for the SRAM, so that samples that the entry does not hold keep their stored
value. Reads see the same data whether or not an entry has left.

A seam beat (row 12 or 13) is passed to the top in order with the pixel beats. A seam write waits
in the partition's seam write register for ``seam_*_wr_ready``, and a second seam beat to the same
side waits behind it in the input stage, which holds every later beat.

Usage rules. Each column ends its restoration seam reads of a superblock row, on both sides, before
it offers the seam writes or the seam reads of the next superblock row. It has ended them once its
last seam read of the row on each side (the one with ``lr_req_last``) has been accepted.

The rule for seam writes is needed because a
restoration row read waits for every beat accepted before it, a seam beat included, and the seam
reads behind the row read wait too. A column could otherwise offer the seam writes of row r+1 ahead
of a row write that one of its own restoration row reads of row r waits for. Those seam writes wait
for the neighbour's seam reads of row r, the row write and the row read wait behind them, and the
column's own seam reads of row r wait behind the row read, so two neighbouring columns doing this
hold each other for ever. The rule for seam reads is needed because no read is accepted behind a
seam read that waits for its side. A column whose seam read of row r+1 on one side waited at the
head of its input stage would otherwise have its last seam read of row r on the other side refused,
so it could not offer the seam writes of row r+1 that its neighbour waits for. With both rules kept
no other chain of waits through the seam SRAMs arises, because a beat waits only for the row reads
of its own pixel buffer accepted in its cycle or earlier, and no read waits behind a seam read.

Throughput. With beats offered every cycle and no read, one beat is accepted every cycle for beats
that continue one row, or two rows in turn, in increasing x, once the first word of each row has
been written. A beat that starts inside a word of a row not yet in the gather buffer first has that
word read, merged and written. A beat that needs a new entry while every entry holds a partly
written word waits while one of them leaves the same way, so more rows written in turn in short
runs are accepted at less than one beat a cycle.

CDEF and restoration read ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ==========================================================
Port                         Dir   Meaning
============================ ===== ==========================================================
``cdef_req_valid``           in    request valid
``cdef_req_ready``           out   request ready
``cdef_req_row[1:0]``        in    CDEF row 0 to 3, as for ``rw_row``
``cdef_req_x[10:0]``         in    first sample position
``cdef_rsp_valid``           out   response valid
``cdef_rsp_ready``           in    response ready
``cdef_rsp_data[119:0]``     out   samples ``x`` to ``x+11``
``lr_req_valid``             in    request valid
``lr_req_ready``             out   request ready
``lr_req_row[3:0]``          in    0 to 7 stripe rows, 8 west seam, 9 east seam, others illegal
``lr_req_x[10:0]``           in    first sample position, or the seam word in bits 6..0
``lr_req_last``              in    seam reads: last seam read of a superblock row. Others: ignored
``lr_rsp_valid``             out   response valid
``lr_rsp_ready``             in    response ready
``lr_rsp_data[119:0]``       out   samples ``x`` to ``x+11``, or the seam word in bits 59..0
============================ ===== ==========================================================

A row read returns twelve samples from position x. Samples at or past the row's width limit read as
zero, and no SRAM word past the last word of the row is read. A seam read returns one 60-bit seam
word with bits 119..60 zero. An illegal ``lr_req_row`` (10 to 15) returns zero and pulses
``err_event[2]``. Responses leave in request order.

Acceptance. Reads issue in order. A row read issues only after every row write beat accepted
before it has left the row write input stage, and a seam read once its side is open. A read port's
ready is low:

* from the cycle after ``cfg_enable`` is seen low (the partition registers it) and while the
  partition is in reset;
* while two accepted reads wait to issue (the input stage holds two);
* at the restoration port, while the oldest read waiting to issue is a seam read whose side is not
  open, so that no read is accepted behind it;
* while six reads wait for their responses to be taken;
* in cycles that the partition keeps for the gather buffer's own bank accesses. Those are at most
  one cycle in two, and only while a complete entry waits for its bank with fewer than two entries
  free, or while a partly written entry waits for the bank read that fills it.

Seam read order. After a seam read with ``lr_req_last`` leaves the input stage, the side is closed
inside the partition. It opens again after ``seam_*_rd_open`` has been seen low and then high. A
seam read of row r+1 therefore never reaches the top before the top has seen the end of row r.

Latency. A row read or a seam read accepted in cycle 0 on an open side, with no older transfer
waiting, has its data at the pins in cycle 5. Older transfers include the row write beats of the
same column: a row read waits for every beat accepted before it to leave the row write input stage,
a seam beat included, which waits there while the top holds the previous seam word of its side. A
beat that needs a gather entry while the buffer drains can take several cycles. With reads offered
every cycle and the response ready high, one is accepted every cycle outside the cycles listed under
Acceptance.

Seam ports (to the top)
~~~~~~~~~~~~~~~~~~~~~~~

The same set exists for the west (``seam_w_``) and the east (``seam_e_``) neighbour.

=========================== ===== ===========================================================
Port                        Dir   Meaning
=========================== ===== ===========================================================
``seam_*_wr_valid``         out   seam write valid, held until ``seam_*_wr_ready``
``seam_*_wr_ready``         in    the top takes the write in a cycle with valid and ready high
``seam_*_wr_addr[6:0]``     out   seam word
``seam_*_wr_data[59:0]``    out   seam word data
``seam_*_wr_last``          out   last seam word of a superblock row
``seam_*_rd_valid``         out   seam read, one cycle, no handshake
``seam_*_rd_addr[6:0]``     out   seam word
``seam_*_rd_last``          out   last seam read of a superblock row
``seam_*_rd_open``          in    the side holds a complete row for this reader
``seam_*_rd_data[59:0]``    in    read data, in the cycle after ``seam_*_rd_valid``
=========================== ===== ===========================================================

A seam write leaves the partition two cycles after its beat is accepted when the port is not
stalled. A side's seam write register takes the next seam beat in the cycle after the top has taken
the previous one, so each side passes at most one seam word every two cycles. A seam read is driven in cycle 2 after its request was accepted, the top's SRAM takes its
address at the end of cycle 2, and the partition takes ``seam_*_rd_data`` at the end of cycle 3.

Control, clock, reset and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== ===== ===========================================================
Port                        Dir   Meaning
=========================== ===== ===========================================================
``core_clk``                in    core clock
``core_rst_n``              in    synchronous reset, active low
``cfg_enable``              in    column enable (static while traffic runs)
``cfg_tile_width[10:0]``    in    tile width in luma samples (static while traffic runs)
``seq_go``                  in    one-cycle pulse from the sequencer
``seq_frame_start``         in    one-cycle pulse: clear left-context copies, seam closes, waits
``seq_row_done``            out   one-cycle pulse, a superblock row is done
``err_event[3:0]``          out   one-cycle error pulses, see below
``scan_en``                 in    scan shift enable
``test_mode``               in    test mode
``scan_in[7:0]``            in    scan chain inputs
``scan_out[7:0]``           out   scan chain outputs
=========================== ===== ===========================================================

================ =========================================================================
Bit              Event
================ =========================================================================
``err_event[0]`` a row write beat that was not dropped had samples at or past the width limit
``err_event[1]`` a row write beat had an illegal row code or count and was dropped
``err_event[2]`` a restoration read had an illegal row code
``err_event[3]`` a left-context request had ``ctx_req_addr[5:2]`` not zero
================ =========================================================================

``seq_frame_start`` must be given with no transfer in flight. It clears both left-context copies
(A becomes the read copy), the closed seam sides and the sequencer wait. Pixel buffers, the
above-context bank and their pending writes are kept. The left-context store takes the pulse
through a register of its own, so a left-context request accepted in the cycle of the pulse sees
the copies before the clear and loses its update. An update accepted in the cycle before the
pulse is written ahead of the clear and is lost with it. A request accepted from the next cycle on
sees the copies cleared.

Top level ports
---------------

The top carries each column's context, row write, CDEF and restoration ports with a ``colN_``
prefix (``col0_`` to ``col3_``, west to east), for example ``col2_cdef_rsp_data``. Seam, control
and sequencer ports are internal.

=========================== ===== ===========================================================
Port                        Dir   Meaning
=========================== ===== ===========================================================
``core_clk``                in    core clock, 1.0 GHz
``core_rst_n``              in    core reset, asynchronous, active low
``apb_pclk``                in    APB clock, 200 MHz, asynchronous to ``core_clk``
``apb_presetn``             in    APB reset, asynchronous, active low
``apb_paddr[11:0]``         in    byte address, bits 1..0 ignored
``apb_psel``                in    select
``apb_penable``             in    access phase
``apb_pwrite``              in    write
``apb_pwdata[31:0]``        in    write data
``apb_prdata[31:0]``        out   read data
``apb_pready``              out   access complete (see below)
``apb_pslverr``             out   high in the access phase of an unmapped address
``scan_en``                 in    scan shift enable
``test_mode``               in    test mode
``scan_in[33:0]``           in    bits 8c+7..8c column c, bit 32 top core chain, 33 top APB chain
``scan_out[33:0]``          out   as ``scan_in``
=========================== ===== ===========================================================

Registers
~~~~~~~~~

======= =============== ====== ========== ==================================================
Offset  Name            Access Reset      Fields
======= =============== ====== ========== ==================================================
0x000   ``ID``          RO     0x50435458 constant
0x004   ``CTRL``        RW     0x0        bits 3..0 column enable
0x008   ``FRAME``       WO     -          write bit 0 = 1: frame start. Reads 0
0x00C   ``STATUS``      RO     0x0        bit 0 core configured, bit 1 transfer to core pending
0x010   ``WIDTH0``      RW     0x600      bits 10..0 tile width of column 0
0x014   ``WIDTH1``      RW     0x600      column 1
0x018   ``WIDTH2``      RW     0x600      column 2
0x01C   ``WIDTH3``      RW     0x600      column 3
0x020   ``ERROR``       RO     0x0        bits 8c+5..8c sticky errors of column c
0x024   ``ROWS``        RO     0x0        bits 8c+7..8c superblock rows done by column c
======= =============== ====== ========== ==================================================

In ``ERROR``, bits 3..0 of a column are its ``err_event`` bits, bit 4 a seam access towards a
missing or disabled west neighbour, and bit 5 the same towards the east. Errors and row counts are
kept in the core and cleared by frame start. Bits outside the listed fields read zero and are
ignored on write. Writes to read-only registers are ignored. Any other offset reads zero and raises
``apb_pslverr``.

An access completes in its first access cycle (no wait state), except while the register file is
in reset: ``apb_pready`` is then low, and an access whose setup phase fell in reset is taken in its
first access cycle after the reset and completes one cycle later.

A write to ``CTRL``, ``WIDTHn`` or ``FRAME`` schedules one configuration transfer to the core, which
carries all four enables, all four widths and, after a write to ``FRAME``, the frame-start flag.
Writes that come while a transfer is in flight are gathered into the next one. ``STATUS`` bit 1 is
high from the write until that transfer is acknowledged. The core sends its status (configured
flag, errors, row counts) back in a loop, and ``STATUS``, ``ERROR`` and ``ROWS`` show the last
status that arrived.

Frame start is applied in the core in one cycle, together with the configuration of the same
transfer. It clears the sequencer counts and waits, the seam row state and held seam writes, the
errors, and in every column the left-context copies and seam closes (``seq_frame_start``). Software
gives it, and writes ``CTRL`` or ``WIDTHn``, only while every column is idle or disabled. A row
write beat has no response, so a column is idle once no request is offered at its ports, every read
has been answered, and a read accepted after its last row write beat has been answered.

Sequencer
~~~~~~~~~

The top counts the superblock rows that each column has done (its ``seq_row_done`` pulses). A
waiting column gets ``seq_go`` once its count is at most that of each enabled neighbour. So no
column's context port accepts a request of superblock row r+1 before every enabled neighbour has
finished row r. A disabled column is not counted. A neighbour that is enabled later is compared
from then on, with the count it has then, since a count is kept while its column is disabled. A
count stops at 255 rather than wrapping, which is more than the superblock rows of a frame.

Seam buffers
~~~~~~~~~~~~

Boundary b (0 to 2) lies between columns b and b+1. ``seam{b}_w`` holds the east-most three sample
columns of column b: it is written through column b's ``seam_e_`` port (``rw_row`` 13) and read
through column b+1's ``seam_w_`` port (``lr_req_row`` 8). ``seam{b}_e`` holds the west-most three
columns of column b+1: written through column b+1's ``seam_w_`` port (``rw_row`` 12) and read
through column b's ``seam_e_`` port (``lr_req_row`` 9). The seam word layout is in the memory map.

Each seam SRAM holds one superblock row. A writer writes its words in any order and marks the last
word of a row with ``rw_last``. The reader marks its last read of a row with ``lr_req_last``. Row
order per SRAM is:

* the writer's row r+1 is held (``seam_*_wr_ready`` low) until the reader has marked the end of
  row r;
* the reader's row r is held (``seam_*_rd_open`` low) until the writer's end of row r has been
  written to the SRAM;
* the two conditions never hold together.

With the usage rule of the row write port kept, no chain of waits between columns can form.

A read sees every write of the row. A seam write is taken and written to the SRAM in the cycle it
is offered. A seam read is served ahead of a seam write in the same cycle, and the write then waits
in a one-word holding register, which the row order above never needs. ``seam_*_rd_open`` is low
for at least one cycle after each read with ``rd_last``.

Missing and disabled neighbours. Column 0 has no west neighbour and column 3 no east neighbour, and
a disabled column counts as missing for its neighbours. Writes towards a missing neighbour are taken
and dropped, reads return zero, both raise the column's seam error bit, and the side's
``seam_*_rd_open`` stays high but for the one-cycle low after each ``rd_last``. A last seam write or
read towards a disabled neighbour leaves the row state of that seam SRAM as it is.

Clocks and resets
-----------------

``core_clk`` and ``apb_pclk`` are asynchronous. Configuration crosses to the core, and status back,
by a four-phase request and acknowledge handshake with two-flop synchronizers and held data.

=============== ============================= ==================================================
Reset           Minimum length                What it does alone
=============== ============================= ==================================================
``core_rst_n``  16 ``core_clk`` cycles        Resets every core register: all columns disabled,
                                              context bank write-back and gather entries empty,
                                              left copies zero, seam and sequencer state clear.
                                              SRAM contents are kept. When the APB side sees the
                                              core leave reset it sends the whole configuration
                                              again, so the columns resume with the programmed
                                              values (without a frame start).
``apb_presetn`` 8 ``apb_pclk`` cycles         Returns the registers to their reset values and
                                              sends them, so every column is disabled once the
                                              transfer arrives, after its transfers in flight.
                                              Status registers read zero until the next status
                                              transfer arrives.
=============== ============================= ==================================================

The lengths cover the synchronizers, the two pipeline stages of the top's core reset, the
partition's own reset register, and a handshake in any phase. The core reset is the longer so that,
when both resets fall together at power-up, the core's configuration receiver leaves reset only
after it has seen the request of the APB side low (Pinnacle-CTX specification, Clocks and resets).

A core port can still accept in the first five ``core_clk`` cycles after ``core_rst_n`` falls
(counting from the first ``core_clk`` rising edge at which the pin is low), while the reset travels
to it, and is low from the sixth. A fall that meets the synchronizer's first flop within its
setup window can add one cycle. From then on, while ``core_rst_n`` is asserted, no core port is
ready, and after it rises none is ready for at least five cycles, and then only once a
configuration transfer has enabled its column. ``STATUS`` bit 1 is defined only for transfers caused by register writes.

An SRAM holds its contents through a reset. The samples written to a pixel buffer up to a beat
with ``rw_last`` to that buffer are in the SRAM, and so kept through a core reset, once 64
cycles without beats or reads of that pixel buffer have followed the beat and the top has held no
seam word of the column in that time. Samples still in a gather entry at the reset are lost.

In ``test_mode`` the reset synchronizers are bypassed and ``scan_en`` opens every clock gate.

Port latency
------------

The counts below are seen at the top's pins, as the testbench measures them. A transfer accepted
in cycle 0 has its result at the pins in cycle L, with the response ready held high. Core ports
count ``core_clk`` cycles and the APB port counts ``apb_pclk`` cycles. A run of the bench fails on
any measured count that differs from the table, or that falls outside its range where the count
crosses the clocks. Runs are named by their ``+test`` value.

====================================== ================================================ =========== ==========================
Port and case                          Cycle L                                          L           Bench runs
====================================== ================================================ =========== ==========================
context read, above or left            ``ctx_rsp_valid`` with the read data             4           all
CDEF read                              ``cdef_rsp_valid`` with the read data            5           all
restoration read, stripe row           ``lr_rsp_valid`` with the read data              5           all
restoration read, seam word            ``lr_rsp_valid`` with the seam word              5           smoke, seam, reset_core,
                                                                                                    cases
row write beat, idle port              the beat is accepted in the cycle it is offered  0           smoke
row write beat, then a read of it      data of the read offered in cycle 1 (CDEF row 1  6           smoke
                                       and stripe row 2)
seam write, last word of a row         data of the neighbour's seam read of that row,   8 or 9      smoke (first row)
                                       accepted earlier and waiting: 8 on the first row
                                       after a frame start or reset, 9 on later rows
APB read or write                      ``apb_pready`` high, setup phase in cycle 0      1           all
APB, after ``apb_presetn`` rises       first access completes                           3           reset_apb
core ports, after ``core_rst_n`` alone first transfer accepted                          45 to 50    reset_core
====================================== ================================================ =========== ==========================

Reads
~~~~~

The read counts hold for a read that finds no older read of its port outstanding and whose response
ready stays high. The bench checks every such read in every run. A row read also waits for every
beat of its column accepted before it to leave the row write input stage, so its count also needs
no beat accepted in the 16 cycles before it and no seam word of its column held by the top. A seam
read is counted on an open side whose row was ended by its writer at least 16 cycles before, with
nothing queued at the writer's row write port.

Row writes
~~~~~~~~~~

A beat offered to an idle port with an empty gather buffer is accepted in the same cycle. A beat that fills one whole word of an
empty gather buffer is seen by a read of the same samples accepted in the next cycle, and that read
keeps its own count of 5, so the new samples are at the pins in cycle 6. A beat that starts inside
a word, or that needs an entry while the buffer drains, delays the reads behind it as described under
the CDEF and restoration read ports.

Seam transfers
~~~~~~~~~~~~~~

The seam pins between a partition and the top lie inside the block, so the bench cannot count them,
and the seam port timing of the partition is not checked by it. From the top's pins the bench
measures two counts instead. The first is the restoration read of a seam word above. The second
runs from the writer's last seam word of a row (``rw_row`` 12 or 13 with ``rw_last``) to the data
of a seam read of that row which the neighbour has already had accepted:

* the word leaves the writer's partition in cycle 2 and is written to the seam SRAM in that cycle;
* ``seam_*_rd_open`` rises in cycle 3;
* the reader's partition registers it in cycle 4. On the first seam row after a frame start or a
  reset the reader's side is open inside the partition, and the waiting read issues in cycle 4. On
  a later row the side was closed by the reader's last read of the previous row, and the partition
  opens it one cycle after it has seen ``seam_*_rd_open`` low and then high, so the read issues in
  cycle 5;
* the read is driven to the top in the next cycle, and its data is at the reader's pins four cycles
  after it issued, in cycle 8 on the first row and in cycle 9 on a later row.

This needs the read at the head of its port and an idle seam write register at the writer. The
bench measures the first row after a frame start.

APB accesses
~~~~~~~~~~~~

An access whose setup phase is in cycle 0 completes in cycle 1, without a wait state, and a read has
its data on ``apb_prdata`` in that cycle. A write takes effect at the end of cycle 1, so the next
access reads the new value. A write that schedules a configuration transfer reaches the core across
the clock crossing, and the bench waits for ``STATUS`` instead of counting it.

Resets
~~~~~~

Cycle 0 is the cycle in which the reset pin rises.

* ``apb_presetn``. The register file leaves reset after its two-flop synchronizer, takes an access in
  cycle 2 and completes it in cycle 3. An access whose setup phase fell in the reset also completes
  in cycle 3. The core ports do not take this reset. They stop accepting once the default
  configuration arrives, and accept again only after ``CTRL`` is written.
* ``core_rst_n`` alone, with no configuration transfer in flight. Every port of every enabled column
  first accepts in the same cycle, from 45 to 50. The release reaches the core registers in cycle 4
  and the partitions in cycle 5, and ``core_alive`` rises in cycle 20. The APB side raises the
  configuration request on the fifth ``apb_pclk`` edge after that, 20 to 25 ns later. The first
  ``core_clk`` edge after the request ends one of cycles 40 to 45, and the ports accept five cycles
  after that cycle (two synchronizer stages, the core copy of the enables, the region copy and the
  partition's enable register). The spread is the phase of ``apb_pclk``, and 45 to 50 holds for the
  bench's clocks (1.0 ns and 5.0015 ns). In silicon each of the two synchronizers can take one more
  cycle of its own clock.

A core reset that meets a configuration transfer, and both resets together, are tested for their
outcome but not counted, because the handshake's guard times then add to the count.

We measured these counts with the bench of commit b07e4f0, in the function checks of both levels
(``signoff run`` with ``--only lock,design,bench,mutants,coverage``), which passed. The bench reports
them as figures:

===================================================== =====
Figure                                                Value
===================================================== =====
``bench_ctx_read_latency_cycles``                     4
``bench_cdef_read_latency_cycles``                    5
``bench_lr_read_latency_cycles``                      5
``bench_lr_seam_read_latency_cycles``                 5
``bench_rw_to_read_cycles``                           6
``bench_seam_write_to_read_cycles``                   8
``bench_apb_access_cycles``                           1
``bench_apb_reset_first_access_cycles``               3
``bench_core_reset_first_accept_min_cycles``          47
``bench_core_reset_first_accept_max_cycles``          49
===================================================== =====

The core reset count comes from ``+test=reset_core +seed=8``. The same run with seeds 1 to 26, which
move the phase of ``apb_pclk``, gave every count from 45 to 50 with the bench of commit 8d4ceda,
whose core resets were 8 cycles long.
