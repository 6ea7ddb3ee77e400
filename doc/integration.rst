Pinnacle-CTX integration notes
==============================

These notes are for the team that places Pinnacle-CTX in the decoder. The ports, registers and
ordering rules are in the interface document, and the budgets in the specification.

Clocks and resets
-----------------

* ``core_clk`` (1.0 GHz) and ``apb_pclk`` (200 MHz) are asynchronous to each other. Both enter on
  the west edge. The block crosses between them itself.
* ``core_rst_n`` and ``apb_presetn`` are asynchronous, active low, and each must stay low for at
  least 8 cycles of its own clock. Either may be applied alone. After a core reset the APB side
  sends the programmed configuration again without software help. After an APB reset software must
  program the columns again and give a frame start.
* In scan shift (``scan_en`` and ``test_mode`` high), both clocks run at 10 ns and the resets come
  straight from the pins.

Software sequence
-----------------

1. Wait until ``STATUS`` bit 0 reads 1 (the core is out of reset and has a configuration).
2. Write ``WIDTH0`` to ``WIDTH3`` and ``CTRL`` with the enabled columns.
3. With every column idle, write ``FRAME`` with bit 0 set, then start the tile engines.
4. Read ``ERROR`` and ``ROWS`` for status. A frame start clears both.

Usage rules for the tile engines
--------------------------------

* A column ends its restoration seam reads of a superblock row, on both sides, before it offers the
  seam writes of the next superblock row. Without this rule two neighbouring columns can hold each
  other for ever (see the design review).
* A column marks the last seam word of each superblock row with ``rw_last`` and the last seam read
  with ``lr_req_last``, once per side and row, even towards a missing or disabled neighbour.
* Configuration changes and frame starts are made with the columns idle.

Physical views
--------------

* The top is a 3:1 rectangle. Its signal pins are on the south edge, one group per column below its
  partition, and APB, clocks, resets and test pins on the west edge.
* The north-east corner, a sixth of the width by a third of the height, is kept free for the SoC's
  process monitor. The block puts no cell, wire or grid shape there.
* Signals use M2 to M7. M8 and M9 carry power, and the block expects bumps of each rail at 40 um or
  closer, none in the keep-out.
* ``make`` builds the views: GDS, LEF, Liberty, netlist, SPEF and SDC for the partition and the top.
  At this stage only the placed databases and the partition's placed LEF and Liberty views exist.
