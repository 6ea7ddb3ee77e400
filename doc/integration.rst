Pinnacle-CTX integration notes
==============================

Pinnacle-CTX is handed to the SoC as one hard block, ``pinnacle_ctx``. It holds four copies of the
hardened partition ``tile_column`` in a row along its south edge, and a band above them with the
APB register file, the six seam SRAMs and the sequencer. The block has one supply pair (VDD and
VSS), two asynchronous clocks and an APB slave. Its ports, registers and ordering rules are in the
Pinnacle-CTX interface document, and its budgets are derived in the Pinnacle-CTX specification.

The block is not signed off. The figures below come from ``make signoff`` run 36 (release 1.0):
the top of run 36 on the partition of run 32, both of the frozen RTL (6ce5a78). The README gives
each level's sign-off verdict, and ``signoff/pending`` every miss that remains.

Outline and pins
----------------

The outline is a 3:1 rectangle. The partitions stand in a row above a 5 um strip of port buffers,
with plain channels between them, and the top's band lies above the partitions. The east sixth of
the die holds no partition.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Limit
     - Measured
   * - ``pinnacle_ctx`` die
     - 223,000 um2, 3:1
     - 801.1 x 267.0 um, 213,915 um2
   * - ``tile_column`` die
     - 38,000 um2
     - 156.4 x 231.9 um, 36,283 um2
   * - Channels between partitions
     - 12 um at most
     - 11.61 um (partition step 168.05 um)
   * - North-east keep-out
     - width / 6 by height / 3
     - 133.5 x 89.0 um from (667.6, 178.0) um

The limits are the specification's. The top floorplan takes every dimension from the partition's
LEF.

The keep-out is left for the SoC's process monitor. The block puts no cell, macro, wire, grid shape
or bump in it. The rest of the east sixth, below the keep-out, holds no cells and carries only the
block's grid.

Pins are placed as follows:

* The ports of each column (``col0_`` to ``col3_``, west to east) lie on the south edge straight
  below their partition's pins, in the order context, row write, CDEF read, restoration read. They
  use M3 and M5.
* ``scan_in[8c+7:8c]`` and ``scan_out[8c+7:8c]`` of column c lie on the north edge above the
  partition.
* APB, ``core_clk``, ``apb_pclk``, both resets, ``scan_en``, ``test_mode`` and the top's own scan
  pins (bits 32 and 33) lie on the west edge within the band, on M4.

The block routes signals on M2 to M7. M8 and M9 carry only its grid, which covers the whole die
outside the keep-out.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 40

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty, setup / hold
     - Reaches
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 30 / 8 ps
     - every partition, the seam SRAMs, the sequencer and the core side of the crossings
   * - ``apb_pclk``
     - 5.0 ns
     - 10 ns
     - 150 / 8 ps
     - the APB register file and the APB side of the crossings

Both clocks come from the SoC through their own west-edge pins and are asynchronous to each other.
The block crosses configuration and status itself, by a four-phase handshake, so the SoC needs no
phase relation between them. There is no generated clock inside, and the clock gates (``ICGx1``)
sit in both levels. Every register takes a synchronous reset, so each clock must run while its reset
is asserted.

The tree inside the block is built and balanced by the block. Insertion delay from the clock pin
to the registers, in the ``func`` mode (``shift`` reads the same):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock and sinks
     - SS
     - FF
     - Source
   * - ``core_clk``, top registers and seam SRAMs
     - 700 to 855 ps, mean 781, skew 155
     - 447 to 563 ps, mean 495, skew 116
     - run 36, ``clock-report-pinnacle_ctx``
   * - ``apb_pclk``, top registers
     - 172 to 190 ps, mean 181, skew 18
     - 99 to 110 ps, mean 105, skew 12
     - run 36, ``clock-report-pinnacle_ctx``
   * - ``core_clk``, partition registers and SRAMs from the partition's pin
     - 376 to 452 ps, mean 417, skew 76
     - 237 to 301 ps, mean 272, skew 63
     - run 32, ``clock-report-tile_column``
   * - ``core_clk``, clock-tree path in the partition's Liberty views
     - 330 to 419 ps
     - 214 to 282 ps
     - views of run 32, as the top's clock report reads them

The partition's Liberty views carry its clock-tree path, and the top's tree is balanced against it
at SS. ``make handoff`` writes Liberty views of the top as well, and these carry the top's own
insertion delay. Because the port budgets count from the mean clock arrival at the block's
registers, the SoC must balance its tree against the delays above. In release 1.0 the balance
holds at SS only: at FF the top's registers stand about 23 ps earlier against the partitions than
at SS, which costs hold on the top's inputs that pass one buffer into a partition (known
weaknesses). Since commit 1d9cd3e the top's register chains meet the partitions at both corners
(not yet through sign-off).

Port budgets
------------

The budgets are the external delays of the constraints. An input budget is the time the SoC may
take from the clock edge to the pin, and an output budget is the time the SoC needs from the pin to
its register. Both count from the mean clock arrival at the block's registers of the named clock.
Every input has a minimum delay of 0, so the SoC must hold each input until that arrival. The block
is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16 14

   * - Ports
     - Clock
     - ``func`` in (ps)
     - ``func`` out (ps)
     - ``shift`` (ps)
   * - ``col*_ctx_*``
     - ``core_clk``
     - 400
     - 400
     - 3,000
   * - ``col*_rw_*`` (``rw_ready`` out)
     - ``core_clk``
     - 450
     - 450
     - 3,000
   * - ``col*_cdef_*``, ``col*_lr_*``
     - ``core_clk``
     - 500
     - 500
     - 3,000
   * - APB bus (``apb_paddr`` to ``apb_pslverr``)
     - ``apb_pclk``
     - 2,000
     - 2,000
     - 3,000
   * - ``scan_in[32:0]``, ``scan_out[32:0]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 500
     - 500
     - 3,000
   * - ``scan_in[33]``, ``scan_out[33]``
     - ``apb_pclk``
     - 500
     - 500
     - 3,000

The reset pins are bounded as asynchronous inputs without a hold check. In ``func``, where each
reaches only its synchronizer, ``core_rst_n`` is bounded to 1,000 ps and ``apb_presetn`` to
5,000 ps. In ``shift`` both are bounded to 10 ns. The partition's own budgets, which take off the
top's port buffers and the skew between the levels, are in the specification (Budgets).

The SDC of each mode reads its level's base file from the same folder and sources the sign-off
command's SDC procedures (``/opt/signoff/sdc.tcl``) to refer each delay to the mean clock arrival.
A tool without them must give the delays against the clock with the latencies above.

Resets and start-up
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Alone, it does
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Resets every core register. The columns are disabled until the APB side, which sees the core
       leave reset, sends the programmed configuration again. SRAM contents are kept, but samples
       held in a gather entry at the reset are lost.
   * - ``apb_presetn``
     - 8 ``apb_pclk`` cycles
     - Returns the registers to their defaults and sends them, so every column stops once its
       transfers in flight are done.

Both resets are asynchronous and active low, and each is synchronized once in its own domain. They
can be applied in either order, alone or together. At power-up both are low from the time both
clocks run, are held low for at least their minimum length, and are then released in any order.
The 16 cycles of ``core_rst_n`` assume ``apb_pclk`` at its 5 ns period from power-up. With a slower
``apb_pclk``, ``core_rst_n`` must stay low for at least three ``apb_pclk`` periods as well, because
the core's configuration receiver must not leave reset before the APB side's request flop has taken
its reset and the core's synchronizer has seen it low.

* A core port can still accept a transfer in the first five ``core_clk`` cycles after
  ``core_rst_n`` falls (counting from the first ``core_clk`` rising edge at which the pin is low),
  and is not ready from the sixth. A fall within the synchronizer's setup window can add one cycle.
* After ``core_rst_n`` rises no core port is ready for at least five cycles, and then only once a
  configuration transfer has enabled its column.
* ``apb_pready`` is low while the register file is in reset. An access whose setup phase fell in
  reset is taken in its first access cycle after it.

Software then starts the block as follows:

1. Wait until ``STATUS`` bit 0 reads 1 (the core is out of reset and configured).
2. Write ``WIDTH0`` to ``WIDTH3``, and ``CTRL`` with the enabled columns.
3. With every column idle, write ``FRAME`` with bit 0 set, then start the tile engines.
4. Read ``ERROR`` and ``ROWS`` for status. A frame start clears both.

After an APB reset alone, software programs the columns again and gives a frame start. After a core
reset alone no software action is needed. The tile engines start their current superblock rows
again, because the reset clears the seam row state, the sequencer and the left-context copies, and
seam rows ended before the reset are not kept.

Scan and test
-------------

Every flip-flop is an ASAP7 ``SDFHx1`` scan flop. In ``shift`` both clocks run at 10 ns and
``scan_en`` and ``test_mode`` are held at 1. ``test_mode`` bypasses the reset synchronizers, so the
reset pins reach the registers directly, and ``scan_en`` opens every clock gate. In ``func`` both
test pins must be 0. No chain changes clock, so there is no lockup latch. Only the shift mode is
constrained, and no capture or at-speed test mode is timed.

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 14 16

   * - Chain pins
     - Clock
     - Flops
     - Length
     - Inversions
   * - ``scan_in[8c+7:8c]`` to ``scan_out[8c+7:8c]``
     - ``core_clk``
     - column c, eight chains
     - 1,225 or 1,226
     - 1 on the chains of 1,225, 0 on the others
   * - ``scan_in[32]`` to ``scan_out[32]``
     - ``core_clk``
     - top, core domain
     - 722
     - 0
   * - ``scan_in[33]`` to ``scan_out[33]``
     - ``apb_pclk``
     - top, APB domain
     - 211
     - 1

The lengths and inversions come from ``scan-shift-pinnacle_ctx`` on the final netlists of run 36,
which shifts a pattern through all 34 chains of the block.

Power
-----

The block has one supply pair and no power domain or switch. Its supply pins are the M9 straps,
2.0 um wide. Each rail has a strap every 16.8 um, and a VDD and VSS pair is centred on every
partition middle. The partition's supply pins are its M6 straps, which the top's M7 straps join.
In the 5 um port strip under the partitions the top keeps one M5 strap pair every 10.8 um, away
from the column pins (specification, Power and routing).

The SoC places bumps on the M9 straps as the specification states (Power and routing). On run 36's
die the map holds:

* Columns of each rail 33.6 um apart, on every second M9 strap of the rail, so that a VSS and a
  VDD column lie 1.6 um either side of each partition middle. The first VSS column is at
  x = 14.58 um and the first VDD column at x = 17.78 um.
* Seven rows of each rail, 38.15 um apart, with pads of neighbouring columns staggered by 19 um.
* Pads 16 um square, 160 of VDD and 156 of VSS in 24 columns each. Sites that would touch the
  keep-out stay empty.

The map is generated from the top's grid (``make bump-sources``), so it moves with the outline.
The static drop of each rail must stay within 2%. The partition takes 0.4% of it and the top 1.6%,
because the drops of the two levels add. The drop is judged from the bumps as ideal sources, so
the drop in the package and bumps is outside this budget.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Figure
     - Limit
     - Measured
   * - Partition power, TT, workload
     - none
     - 95.79 mW, counting each of its 13 SRAMs at 3 mW (run 32)
   * - Block power, TT, workload
     - none
     - 421.7 mW (run 36, with each partition at 95.79 mW)
   * - Static drop, partition
     - 0.4%
     - 0.35% VDD, 0.55% VSS (run 32, open), both at one clock buffer of the register branch
   * - Static drop, top
     - 1.6%
     - 0.99% VDD, 0.97% VSS, at the middles of ``u_col3`` and ``u_col0`` (run 36)

Usage rules for the tile engines
--------------------------------

These rules are not enforced by the block. A tile engine that breaks them can stop the block.

* A column ends its restoration seam reads of a superblock row, on both sides, before it offers
  the seam writes of the next superblock row. It has ended them once its last seam read of the row
  on each side has been accepted. Without this rule a column can offer the seam writes of the next
  row ahead of a row write that one of its own restoration row reads waits for, and two
  neighbouring columns doing so hold each other for ever (VF2 in the design review).
* A column also ends its restoration seam reads of a superblock row, on both sides, before it offers
  a seam read of the next superblock row. The restoration port takes no read while a seam read
  waits for its side, so a seam read of the next row on one side would hold back the last read of
  the row on the other side, and with it the column's next seam writes (VF6 in the design review).
* A column marks the last seam word of each superblock row with ``rw_last`` and its last seam read
  with ``lr_req_last``, once per side and row, even towards a missing or disabled neighbour.
* Configuration changes and frame starts are made with the columns idle. A row write beat has no
  response, so a column is idle once no request is offered at its ports, every read has been
  answered, and a read accepted after its last row write beat has been answered.

Hand-off views
--------------

``make handoff`` builds the hand-off of both levels, the partition first, under
``build/tile_column/handoff`` and ``build/pinnacle_ctx/handoff``, and ``make handoff-LEVEL`` builds
one level. Each level's views are written from its final database with its own extraction and its
built clock tree. The top's views read the partition's LEF and its Liberty view at the same corner.
Every level's folder holds the same set of files:

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - File
     - Content
     - Written by
   * - ``LEVEL.gds``
     - layout, the top's with the partition's layout merged (the SRAMs are empty cells, since the
       kit has no layout of them)
     - final database
   * - ``LEVEL.lef``
     - abstract with the pins, each used layer obstructed over the whole outline, at the top except
       for the north-east keep-out
     - ``write_views.tcl``, slow session
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of both modes at the corner
     - ``write_views.tcl``, one session a corner
   * - ``LEVEL.v``
     - netlist without physical cells
     - ``write_views.tcl``, slow session
   * - ``LEVEL_physical.v``
     - netlist with the supplies and the fill, tap and decap cells
     - ``write_views.tcl``, slow session
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the mode as plain SDC, in ps and fF
     - ``write_views.tcl``, one session a mode
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics, one extraction copied for each corner
     - final database
   * - ``MANIFEST``
     - checkout and commit, the run (``HANDOFF_RUN``), the date and flow stamp of the final
       database, and for each file the first 16 digits of its SHA-256, its source and its content
     - ``make handoff``

Notes on the views:

* Each corner's Liberty view is written in a session of its own, because with several corners
  loaded every view takes the slow corner's clock to output.
* A Liberty view holds both modes. The model is written once with ``scan_en`` and ``test_mode``
  free and once with both at 0. Every arc that differs is kept under ``when : "test_mode"``, beside
  the functional arc under ``when : "!test_mode"``, so the level above takes each mode's arcs from
  its own case analysis. Without the conditions, the reset bypass of ``test_mode`` would put
  shift-only arcs (``core_rst_n`` into the registers and on to the ready outputs) into functional
  timing. The arcs of the two test pins themselves carry no condition.
* The views carry the level's own clock-tree path with no source latency, and the level above
  balances its tree against the latency inside the view.
* The timing model is written with nominal delays. Its clock-to-output arcs are meant to be
  derated as cell delays by the level above (5% each way). Its input setup and hold arcs are timed
  again in the view session with the level's own derates (late data against the early capture
  clock for setup, and the reverse for hold) and replace the model's values, since the level above
  takes them as they stand. Views written before commit 37a1816 read the partition's inputs 22 to
  39 ps better at SS and 14 to 25 ps better at FF.
* The kit has one set of extraction rules, so the three SPEF files of a level are the same
  extraction. The top's SPEF holds the top's own nets, and each partition's nets are in the
  partition's SPEF.
* The SDC files are written out by the tool from the level's constraints, so they hold plain
  commands and source no procedures. Each port delay is referred (``-reference_pin``) to the clock
  pin of the register that the sign-off command's procedures chose as nearest the mean arrival.
* The top's LEF leaves the north-east keep-out free of obstruction on every layer, so that the
  SoC can place and route the process monitor there. The outline in the LEF is still the full
  rectangle, because the kit defines no overlap layer, so the SoC's placement must allow the
  monitor to overlap the block's outline in the keep-out. The partition's LEF obstructs its whole
  outline.

The hand-off of release 1.0 comes from run 36: the partition's views from run 32's final
partition, the top's from run 36's final top, each ``MANIFEST`` naming the run and commit.

Estimates
---------

The three SRAM shapes have typical timing views only. Every timing figure that passes through an
SRAM is therefore an estimate, taken with the 10% derate of the specification (Budgets). This
covers the setup and hold slack of both levels, the flat timing, and the Liberty views of both
levels at every corner. The SS and FF views take the typical SRAM arcs derated, and the typical
views rest on the same typical-only SRAM views. Power and static drop are estimates too, because
each SRAM counts at an assumed 3 mW. The insertion delays above do not depend on the
SRAM views.

Known weaknesses
----------------

* The block is not signed off. The partition misses setup by 43.1 ps at SS in ``func`` on its
  row-write seam path, has 19 pins over the slew limit at SS and 0.55% of VSS drop against its
  0.4% (run 32). The top misses hold by 13.5 ps at FF on 19 inputs that pass one buffer into a
  partition, and output setup by 2.0 ps at SS on three scan outputs (run 36). Flat timing reads
  -78.1 ps of setup at SS and -20.5 ps of hold at FF (run 36).
* Neighbouring columns can deadlock through the seam SRAMs if the tile engines break the first two
  usage rules above, which the block does not check. Freedom from deadlock with the rules kept rests
  on the interface document's argument, the bench's random frames and a small model of the review,
  not on a proof at the block's size.
* A row read right after its own column's row-write beats can take 7 to 20 cycles while the beats
  wait for gather entries. Three or four rows written in turn at unaligned positions took 313
  cycles for 40 beats. The interface allows both.
* The row-write path from ``u_rw.seam_addr`` to ``u_rw.seam_data`` runs from the head register in
  the south strip to the write gathers' acceptance logic at the north end of the stripe SRAM stack
  and back in one cycle, about 240 ps of wire at SS. It is the partition's worst path, and the fix
  is an RTL change.
* The top's tree is balanced against the partition's view at SS. Its register branch reaches the
  mean through a chain of lightly loaded buffers whose delay falls further from SS to FF than the
  partition's clock, so at FF the top's registers stand about 23 ps earlier against the
  partitions, and inputs that pass one buffer into a partition miss hold there.
* Every partition input needs 40 to 60 ps of hold delay a bit. The partition's port buffers are
  the kit's ``HB3xp67`` (about 1,100), which the placement's port buffering takes since the flow
  allows the hold cells, so each port path carries 60 to 70 ps of buffer delay at SS. The flow
  gives the top's output buffers BUFx4f since 07bbd70; run 59's layout has hold cells there.
* ``seq_frame_start`` runs from a pin on the north edge to 2,048 left-context flops about 230 um
  away within its 500 ps budget. With its port buffer at the pin it meets setup (runs 31 and 32).
* The via pitches of the grids above M6 come from notes and a windowed DRC, not from a full run.
* Three mutants survive, because they change only what the documents leave free. The bench cannot
  see the gather entries, so the held read cycles are checked in the stated cases only.
